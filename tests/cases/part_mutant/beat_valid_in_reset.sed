# Survivor of the partition's mutants: '~rst_q' stuck at 1 in the logic of beat_valid
s/assign beat_valid = vec_valid_q & ~rst_q;/assign beat_valid = vec_valid_q \& 1'b1;/
