# top settings of the 1.20 GHz grade

# scan chains
# Shift paths between flops on different branches of the tree took 4,864
# of the 7,903 hold buffers of the first routed top at 833 ps. In the order
# of the tree, consecutive flops share their leaf net.
set top_scan_reorder 1

# hold repair
# Hold is repaired once, on the extracted wires of the routed top. After the
# tree the placement's estimate padded the input skid some 25 ps beyond
# what the extracted wires then needed, and those buffers stayed on port
# paths that have little setup to spare. The top's own paths read the same
# in its flow and in sign-off within a few ps (16.09 against 15.39 ps at FF
# in release 1.2), so they are repaired to 5 ps. Paths across a lane pin
# keep 15 ps for the flat reading.
set top_cts_hold_repair 0
set top_eco_hold_margin 5
