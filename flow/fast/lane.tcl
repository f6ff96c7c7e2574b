# lane settings of the 1.20 GHz grade

# scan chains
# In the order of the tree, consecutive flops share their leaf net, and the
# shift paths need fewer hold buffers.
set lane_scan_reorder 1
