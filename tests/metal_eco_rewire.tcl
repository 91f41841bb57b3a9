# Rewiring that changes no function: input A of a spare NAND of island frame0 moves
# from the island's first tie net to its second, for a trial of the metal-only stage
take_spare spare_frame0_nand2_0
connect_pin spare_frame0_nand2_0 A spare_frame0_tie_net_1
