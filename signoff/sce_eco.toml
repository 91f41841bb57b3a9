# Scatter-correction engine, release 1.1: the saturation count as an ECO on the
# routed 1.0 database, signed off on the patched copy of the RTL and bench
include = "signoff/sce.limits.toml"
design = "eco/design.json"

[vars]
build = "build/eco"

[files]
synth = "$build/synth/sce_eco.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]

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
from = ["u_ring.request", "u_ring.ack"]
reason = "four-phase handshake of the ring node: the request level crosses to clk and the acknowledge level back to ring_clk, each through a two-flop synchronizer"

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
to = ["u_core_reset.meta", "u_core_reset.rst_n_out"]
modes = ["func"]
reason = "the core reset, released through its own synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.rst_n_out", "u_link_reset.meta", "u_link_reset.rst_n_out"]
modes = ["func"]
reason = "the ring reset, released through one synchronizer in ring_clk and one in clk for the core side of the handshake"

# The ECO against the routed 1.0 database. Its own cells are excepted: the 50 new
# registers of the count, which join existing clock leaves, and the 282 cells of the
# old cones of u_ring.link_rdata[19:0] and u_regs.exec_status[1], swept as dead. Added
# cells (eco_*) move no start cell and need no entry. The list of swept cells comes
# from build/eco/6_3_route.cells.txt, as make eco-except prints it.
[frozen]
start = "build/sce/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the saturation count by an ECO on the routed 1.0 database"
except = [
  "u_correct.clip_*", "u_correct.last_delay*", "u_correct.sat_count*",
  "_37182_", "_39484_", "_39485_", "_39488_", "_39491_", "_39492_", "_39493_",
  "_39494_", "_39505_", "_39512_", "_39518_", "_39519_", "_39523_", "_39524_",
  "_39525_", "_39526_", "_39527_", "_39528_", "_39529_", "_39530_", "_39531_",
  "_39532_", "_39533_", "_39535_", "_39536_", "_39537_", "_39538_", "_39539_",
  "_39540_", "_39541_", "_39542_", "_39543_", "_39544_", "_39545_", "_39546_",
  "_39547_", "_39548_", "_39549_", "_39550_", "_39551_", "_39552_", "_39553_",
  "_39554_", "_39555_", "_39556_", "_39557_", "_39558_", "_39560_", "_39561_",
  "_39562_", "_39563_", "_39564_", "_39565_", "_39566_", "_39567_", "_39568_",
  "_39569_", "_39570_", "_39571_", "_39572_", "_39573_", "_39574_", "_39575_",
  "_39576_", "_39577_", "_39578_", "_39579_", "_39580_", "_39581_", "_39582_",
  "_39583_", "_39584_", "_39585_", "_39586_", "_39587_", "_39588_", "_39589_",
  "_39590_", "_39591_", "_39592_", "_39593_", "_39594_", "_39595_", "_39596_",
  "_39597_", "_39598_", "_39599_", "_39600_", "_39601_", "_39602_", "_39603_",
  "_39604_", "_39605_", "_39606_", "_39607_", "_39608_", "_39609_", "_39610_",
  "_39611_", "_39612_", "_39613_", "_39614_", "_39615_", "_39616_", "_39617_",
  "_39618_", "_39619_", "_39620_", "_39621_", "_39622_", "_39623_", "_39624_",
  "_39625_", "_39626_", "_39627_", "_39628_", "_39629_", "_39630_", "_39631_",
  "_39632_", "_39633_", "_39634_", "_39635_", "_39636_", "_39637_", "_39638_",
  "_39639_", "_39640_", "_39641_", "_39642_", "_39643_", "_39644_", "_39645_",
  "_39646_", "_39647_", "_39648_", "_39649_", "_39650_", "_39651_", "_39652_",
  "_39653_", "_39654_", "_39655_", "_39656_", "_39657_", "_39658_", "_39659_",
  "_39660_", "_39661_", "_39662_", "_39663_", "_39664_", "_39665_", "_39666_",
  "_39667_", "_39668_", "_39669_", "_39670_", "_39671_", "_39673_", "_39674_",
  "_39675_", "_39676_", "_39677_", "_39678_", "_39679_", "_39680_", "_39681_",
  "_39682_", "_39683_", "_39684_", "_39685_", "_39686_", "_39687_", "_39688_",
  "_39689_", "_39690_", "_39691_", "_39695_", "_39698_", "_39701_", "_39702_",
  "_39707_", "_39708_", "_39709_", "_39710_", "_39711_", "_39712_", "_39713_",
  "_39714_", "_39715_", "_39716_", "_39717_", "_39718_", "_39719_", "_39720_",
  "_39721_", "_39722_", "_39723_", "_39724_", "_39725_", "_39726_", "_39727_",
  "_39728_", "_39729_", "_39730_", "_39731_", "_39732_", "_39733_", "_39734_",
  "_39735_", "_39736_", "_39897_", "_39898_", "_39899_", "_39900_", "_39901_",
  "_39902_", "_39903_", "_39904_", "hold15158", "rebuffer616", "rebuffer617",
  "rebuffer629", "rebuffer630", "rebuffer631", "rebuffer632", "rebuffer633",
  "rebuffer634", "rebuffer635", "rebuffer636", "rebuffer638", "rebuffer639",
  "rebuffer642", "rebuffer643", "rebuffer644", "rebuffer645", "rebuffer647",
  "rebuffer648", "rebuffer680", "rebuffer681", "rebuffer682", "rebuffer683",
  "rebuffer684", "rebuffer685", "rebuffer686", "rebuffer687", "rebuffer688",
  "rebuffer690", "rebuffer691", "rebuffer1871", "rebuffer2387", "rebuffer2389",
  "rebuffer4305", "rebuffer4968", "rebuffer4969", "rebuffer4971", "rebuffer4972",
  "rebuffer4973", "rebuffer4974", "rebuffer4977", "rebuffer4978", "rebuffer4979",
  "rebuffer4980", "rebuffer4981", "rebuffer4982", "rebuffer5515", "rebuffer5516",
  "rebuffer7218", "rebuffer7256", "rebuffer7257", "rebuffer7258", "rebuffer7259",
  "rebuffer7260", "rebuffer7261", "rebuffer7346", "rebuffer7989", "load_slew5899",
  "load_slew5900", "load_slew5902", "load_slew5903", "load_slew6920"
]

# Targets of the ECO, derived in its run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

[[goal]]
figure = "setup_slack_ns"
min = 0.030688

[[goal]]
figure = "hold_slack_ns"
min = 0.005779
