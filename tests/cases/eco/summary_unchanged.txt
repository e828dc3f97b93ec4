# No change: the outputs must equal the start
start_misses 0
end_misses 0
cells_added 0
cells_removed 0
cells_resized 0
cells_moved 0
nets_rerouted 0
