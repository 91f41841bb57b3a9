# Scatter-correction engine, release 1.8: the 1.25 GHz grade with spare cells, laid out
# with the 1.3 flow
include = "signoff/sce_fast.limits.toml"
design = "eco/r18_design.json"

[vars]
build = "build/r18"

[files]
synth = "$build/synth/sce.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/sce_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/sce_fast_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# test_mode is an RTL port with the same function in the netlist, so it stays free
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Power and IR drop on the bench's sustained workload, taken over the eight pairs in which
# the engine walks a binned frame while the next frame is binned and a north frame is
# corrected; the run prints the start and end of that window. The sources are the M9 strap
# points under each supply bump, as make bumps writes them; copy them here again
# whenever the grid or the outline changes.
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
sources.VDD = [["M9", 32.350, 15.930], ["M9", 36.350, 15.930], ["M9", 40.350, 15.930], ["M9", 32.350, 10.530], ["M9", 36.350, 10.530], ["M9", 40.350, 10.530], ["M9", 32.350, 5.130], ["M9", 36.350, 5.130], ["M9", 40.350, 5.130], ["M9", 32.350, 64.530], ["M9", 36.350, 64.530], ["M9", 40.350, 64.530], ["M9", 32.350, 59.130], ["M9", 36.350, 59.130], ["M9", 40.350, 59.130], ["M9", 32.350, 53.730], ["M9", 36.350, 53.730], ["M9", 40.350, 53.730], ["M9", 32.350, 113.130], ["M9", 36.350, 113.130], ["M9", 40.350, 113.130], ["M9", 32.350, 107.730], ["M9", 36.350, 107.730], ["M9", 40.350, 107.730], ["M9", 32.350, 102.330], ["M9", 36.350, 102.330], ["M9", 40.350, 102.330], ["M9", 32.350, 161.730], ["M9", 36.350, 161.730], ["M9", 40.350, 161.730], ["M9", 32.350, 156.330], ["M9", 36.350, 156.330], ["M9", 40.350, 156.330], ["M9", 32.350, 215.730], ["M9", 36.350, 215.730], ["M9", 40.350, 215.730], ["M9", 32.350, 210.330], ["M9", 36.350, 210.330], ["M9", 40.350, 210.330], ["M9", 32.350, 204.930], ["M9", 36.350, 204.930], ["M9", 40.350, 204.930], ["M9", 82.350, 15.930], ["M9", 86.350, 15.930], ["M9", 90.350, 15.930], ["M9", 82.350, 10.530], ["M9", 86.350, 10.530], ["M9", 90.350, 10.530], ["M9", 82.350, 5.130], ["M9", 86.350, 5.130], ["M9", 90.350, 5.130], ["M9", 82.350, 64.530], ["M9", 86.350, 64.530], ["M9", 90.350, 64.530], ["M9", 82.350, 59.130], ["M9", 86.350, 59.130], ["M9", 90.350, 59.130], ["M9", 82.350, 53.730], ["M9", 86.350, 53.730], ["M9", 90.350, 53.730], ["M9", 82.350, 113.130], ["M9", 86.350, 113.130], ["M9", 90.350, 113.130], ["M9", 82.350, 107.730], ["M9", 86.350, 107.730], ["M9", 90.350, 107.730], ["M9", 82.350, 102.330], ["M9", 86.350, 102.330], ["M9", 90.350, 102.330], ["M9", 82.350, 161.730], ["M9", 86.350, 161.730], ["M9", 90.350, 161.730], ["M9", 82.350, 156.330], ["M9", 86.350, 156.330], ["M9", 90.350, 156.330], ["M9", 82.350, 215.730], ["M9", 86.350, 215.730], ["M9", 90.350, 215.730], ["M9", 82.350, 210.330], ["M9", 86.350, 210.330], ["M9", 90.350, 210.330], ["M9", 82.350, 204.930], ["M9", 86.350, 204.930], ["M9", 90.350, 204.930], ["M9", 132.350, 15.930], ["M9", 136.350, 15.930], ["M9", 140.350, 15.930], ["M9", 132.350, 10.530], ["M9", 136.350, 10.530], ["M9", 140.350, 10.530], ["M9", 132.350, 5.130], ["M9", 136.350, 5.130], ["M9", 140.350, 5.130], ["M9", 132.350, 113.130], ["M9", 136.350, 113.130], ["M9", 140.350, 113.130], ["M9", 132.350, 107.730], ["M9", 136.350, 107.730], ["M9", 140.350, 107.730], ["M9", 132.350, 102.330], ["M9", 136.350, 102.330], ["M9", 140.350, 102.330], ["M9", 132.350, 161.730], ["M9", 136.350, 161.730], ["M9", 140.350, 161.730], ["M9", 132.350, 156.330], ["M9", 136.350, 156.330], ["M9", 140.350, 156.330], ["M9", 132.350, 215.730], ["M9", 136.350, 215.730], ["M9", 140.350, 215.730], ["M9", 132.350, 210.330], ["M9", 136.350, 210.330], ["M9", 140.350, 210.330], ["M9", 132.350, 204.930], ["M9", 136.350, 204.930], ["M9", 140.350, 204.930], ["M9", 182.350, 15.930], ["M9", 186.350, 15.930], ["M9", 190.350, 15.930], ["M9", 182.350, 10.530], ["M9", 186.350, 10.530], ["M9", 190.350, 10.530], ["M9", 182.350, 5.130], ["M9", 186.350, 5.130], ["M9", 190.350, 5.130], ["M9", 182.350, 64.530], ["M9", 186.350, 64.530], ["M9", 190.350, 64.530], ["M9", 182.350, 59.130], ["M9", 186.350, 59.130], ["M9", 190.350, 59.130], ["M9", 182.350, 53.730], ["M9", 186.350, 53.730], ["M9", 190.350, 53.730], ["M9", 182.350, 113.130], ["M9", 186.350, 113.130], ["M9", 190.350, 113.130], ["M9", 182.350, 107.730], ["M9", 186.350, 107.730], ["M9", 190.350, 107.730], ["M9", 182.350, 102.330], ["M9", 186.350, 102.330], ["M9", 190.350, 102.330], ["M9", 182.350, 161.730], ["M9", 186.350, 161.730], ["M9", 190.350, 161.730], ["M9", 182.350, 156.330], ["M9", 186.350, 156.330], ["M9", 190.350, 156.330], ["M9", 182.350, 215.730], ["M9", 186.350, 215.730], ["M9", 190.350, 215.730], ["M9", 182.350, 210.330], ["M9", 186.350, 210.330], ["M9", 190.350, 210.330], ["M9", 182.350, 204.930], ["M9", 186.350, 204.930], ["M9", 190.350, 204.930], ["M9", 232.350, 15.930], ["M9", 236.350, 15.930], ["M9", 240.350, 15.930], ["M9", 232.350, 10.530], ["M9", 236.350, 10.530], ["M9", 240.350, 10.530], ["M9", 232.350, 5.130], ["M9", 236.350, 5.130], ["M9", 240.350, 5.130], ["M9", 232.350, 64.530], ["M9", 236.350, 64.530], ["M9", 240.350, 64.530], ["M9", 232.350, 59.130], ["M9", 236.350, 59.130], ["M9", 240.350, 59.130], ["M9", 232.350, 53.730], ["M9", 236.350, 53.730], ["M9", 240.350, 53.730], ["M9", 232.350, 113.130], ["M9", 236.350, 113.130], ["M9", 240.350, 113.130], ["M9", 232.350, 107.730], ["M9", 236.350, 107.730], ["M9", 240.350, 107.730], ["M9", 232.350, 102.330], ["M9", 236.350, 102.330], ["M9", 240.350, 102.330], ["M9", 232.350, 161.730], ["M9", 236.350, 161.730], ["M9", 240.350, 161.730], ["M9", 232.350, 156.330], ["M9", 236.350, 156.330], ["M9", 240.350, 156.330], ["M9", 232.350, 215.730], ["M9", 236.350, 215.730], ["M9", 240.350, 215.730], ["M9", 232.350, 210.330], ["M9", 236.350, 210.330], ["M9", 240.350, 210.330], ["M9", 232.350, 204.930], ["M9", 236.350, 204.930], ["M9", 240.350, 204.930]]
sources.VSS = [["M9", 7.350, 40.230], ["M9", 11.350, 40.230], ["M9", 15.350, 40.230], ["M9", 7.350, 34.830], ["M9", 11.350, 34.830], ["M9", 15.350, 34.830], ["M9", 7.350, 29.430], ["M9", 11.350, 29.430], ["M9", 15.350, 29.430], ["M9", 7.350, 88.830], ["M9", 11.350, 88.830], ["M9", 15.350, 88.830], ["M9", 7.350, 83.430], ["M9", 11.350, 83.430], ["M9", 15.350, 83.430], ["M9", 7.350, 78.030], ["M9", 11.350, 78.030], ["M9", 15.350, 78.030], ["M9", 7.350, 137.430], ["M9", 11.350, 137.430], ["M9", 15.350, 137.430], ["M9", 7.350, 132.030], ["M9", 11.350, 132.030], ["M9", 15.350, 132.030], ["M9", 7.350, 126.630], ["M9", 11.350, 126.630], ["M9", 15.350, 126.630], ["M9", 7.350, 191.430], ["M9", 11.350, 191.430], ["M9", 15.350, 191.430], ["M9", 7.350, 186.030], ["M9", 11.350, 186.030], ["M9", 15.350, 186.030], ["M9", 7.350, 180.630], ["M9", 11.350, 180.630], ["M9", 15.350, 180.630], ["M9", 57.350, 40.230], ["M9", 61.350, 40.230], ["M9", 65.350, 40.230], ["M9", 57.350, 34.830], ["M9", 61.350, 34.830], ["M9", 65.350, 34.830], ["M9", 57.350, 29.430], ["M9", 61.350, 29.430], ["M9", 65.350, 29.430], ["M9", 57.350, 88.830], ["M9", 61.350, 88.830], ["M9", 65.350, 88.830], ["M9", 57.350, 83.430], ["M9", 61.350, 83.430], ["M9", 65.350, 83.430], ["M9", 57.350, 78.030], ["M9", 61.350, 78.030], ["M9", 65.350, 78.030], ["M9", 57.350, 137.430], ["M9", 61.350, 137.430], ["M9", 65.350, 137.430], ["M9", 57.350, 132.030], ["M9", 61.350, 132.030], ["M9", 65.350, 132.030], ["M9", 57.350, 126.630], ["M9", 61.350, 126.630], ["M9", 65.350, 126.630], ["M9", 57.350, 191.430], ["M9", 61.350, 191.430], ["M9", 65.350, 191.430], ["M9", 57.350, 186.030], ["M9", 61.350, 186.030], ["M9", 65.350, 186.030], ["M9", 57.350, 180.630], ["M9", 61.350, 180.630], ["M9", 65.350, 180.630], ["M9", 107.350, 40.230], ["M9", 111.350, 40.230], ["M9", 115.350, 40.230], ["M9", 107.350, 34.830], ["M9", 111.350, 34.830], ["M9", 115.350, 34.830], ["M9", 107.350, 29.430], ["M9", 111.350, 29.430], ["M9", 115.350, 29.430], ["M9", 107.350, 137.430], ["M9", 111.350, 137.430], ["M9", 115.350, 137.430], ["M9", 107.350, 132.030], ["M9", 111.350, 132.030], ["M9", 115.350, 132.030], ["M9", 107.350, 126.630], ["M9", 111.350, 126.630], ["M9", 115.350, 126.630], ["M9", 107.350, 191.430], ["M9", 111.350, 191.430], ["M9", 115.350, 191.430], ["M9", 107.350, 186.030], ["M9", 111.350, 186.030], ["M9", 115.350, 186.030], ["M9", 107.350, 180.630], ["M9", 111.350, 180.630], ["M9", 115.350, 180.630], ["M9", 157.350, 40.230], ["M9", 161.350, 40.230], ["M9", 165.350, 40.230], ["M9", 157.350, 34.830], ["M9", 161.350, 34.830], ["M9", 165.350, 34.830], ["M9", 157.350, 29.430], ["M9", 161.350, 29.430], ["M9", 165.350, 29.430], ["M9", 157.350, 137.430], ["M9", 161.350, 137.430], ["M9", 165.350, 137.430], ["M9", 157.350, 132.030], ["M9", 161.350, 132.030], ["M9", 165.350, 132.030], ["M9", 157.350, 126.630], ["M9", 161.350, 126.630], ["M9", 165.350, 126.630], ["M9", 157.350, 191.430], ["M9", 161.350, 191.430], ["M9", 165.350, 191.430], ["M9", 157.350, 186.030], ["M9", 161.350, 186.030], ["M9", 165.350, 186.030], ["M9", 157.350, 180.630], ["M9", 161.350, 180.630], ["M9", 165.350, 180.630], ["M9", 207.350, 40.230], ["M9", 211.350, 40.230], ["M9", 215.350, 40.230], ["M9", 207.350, 34.830], ["M9", 211.350, 34.830], ["M9", 215.350, 34.830], ["M9", 207.350, 29.430], ["M9", 211.350, 29.430], ["M9", 215.350, 29.430], ["M9", 207.350, 88.830], ["M9", 211.350, 88.830], ["M9", 215.350, 88.830], ["M9", 207.350, 83.430], ["M9", 211.350, 83.430], ["M9", 215.350, 83.430], ["M9", 207.350, 78.030], ["M9", 211.350, 78.030], ["M9", 215.350, 78.030], ["M9", 207.350, 137.430], ["M9", 211.350, 137.430], ["M9", 215.350, 137.430], ["M9", 207.350, 132.030], ["M9", 211.350, 132.030], ["M9", 215.350, 132.030], ["M9", 207.350, 126.630], ["M9", 211.350, 126.630], ["M9", 215.350, 126.630], ["M9", 207.350, 191.430], ["M9", 211.350, 191.430], ["M9", 215.350, 191.430], ["M9", 207.350, 186.030], ["M9", 211.350, 186.030], ["M9", 215.350, 186.030], ["M9", 207.350, 180.630], ["M9", 211.350, 180.630], ["M9", 215.350, 180.630], ["M9", 257.350, 40.230], ["M9", 261.350, 40.230], ["M9", 265.350, 40.230], ["M9", 257.350, 34.830], ["M9", 261.350, 34.830], ["M9", 265.350, 34.830], ["M9", 257.350, 29.430], ["M9", 261.350, 29.430], ["M9", 265.350, 29.430], ["M9", 257.350, 88.830], ["M9", 261.350, 88.830], ["M9", 265.350, 88.830], ["M9", 257.350, 83.430], ["M9", 261.350, 83.430], ["M9", 265.350, 83.430], ["M9", 257.350, 78.030], ["M9", 261.350, 78.030], ["M9", 265.350, 78.030], ["M9", 257.350, 137.430], ["M9", 261.350, 137.430], ["M9", 265.350, 137.430], ["M9", 257.350, 132.030], ["M9", 261.350, 132.030], ["M9", 265.350, 132.030], ["M9", 257.350, 126.630], ["M9", 261.350, 126.630], ["M9", 265.350, 126.630], ["M9", 257.350, 191.430], ["M9", 261.350, 191.430], ["M9", 265.350, 191.430], ["M9", 257.350, 186.030], ["M9", 261.350, 186.030], ["M9", 265.350, 186.030], ["M9", 257.350, 180.630], ["M9", 261.350, 180.630], ["M9", 265.350, 180.630]]

# Clock-domain crossings between the ring node (ring_clk) and the register file (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.link_state[2]"]
reason = "four-phase handshake of the ring node: the request level crosses to clk and the acknowledge level, the state bit that only LINK_ACK sets, back to ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_cmd", "u_ring.request_addr", "u_ring.request_data"]
to = ["u_regs.req_cmd", "u_regs.req_addr", "u_regs.req_wdata"]
reason = "the request fields are held while the request is high; request_data[7:0] is written at the ring_clk edge at which the request rises, and the register file captures the fields through a clock gate enabled by the synchronized request, at least two clk edges after the first synchronizer stage can see the request, with the data path bounded to one clk period"

[[crossing]]
scheme = "qualified"
from = ["u_ring.link_status", "u_ring.link_rdata"]
to = ["u_ring.response_status", "u_ring.response_data"]
reason = "the response is held while the acknowledge is high, and the ring side captures it only once the synchronized acknowledge is seen with its request still pending"

# Resets: asserted asynchronously, released through a reset synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n_out", "u_core_reset.sampled_meta"]
modes = ["func"]
reason = "the core reset, released through its own synchronizer in clk, whose two chains serve the ports (asserted at once) and the registers (asserted at a clk edge)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.rst_n_out", "u_ring_reset.sampled_meta"]
modes = ["func"]
reason = "the ring reset, released through its own synchronizer in ring_clk, whose two chains serve the port and the link's synchronizer (asserted at once) and the registers (asserted at a ring_clk edge)"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.rst_n_out"]
to = ["u_link_reset.sampled_meta"]
modes = ["func"]
reason = "the core side of the handshake is reset from the ring side's synchronized reset, released through a synchronizer in clk, so that it leaves reset only after the ring side has cleared its request at a ring_clk edge; the link's registers take the chain that asserts at a clk edge, and the other chain is unused"
