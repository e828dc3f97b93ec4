# Two hold buffers and their nets
start_misses 2
end_misses 0
cells_added 2
cells_removed 0
cells_resized 0
cells_moved 0
nets_rerouted 4
