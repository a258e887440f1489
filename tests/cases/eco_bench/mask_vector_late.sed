# Each partition holds the mask for a whole vector from its beat 0, so a mask that comes with a beat 0 reaches the next vector
s/^  logic \[63:0\] bank_data \[2\]\[2\];$/  logic [1:0] exact_vector;\n\n  always_ff @(posedge core_clk) begin\n    if (vec_first_q)\n      exact_vector <= exact_mask;\n  end\n\n&/
s/\.exact              (exact_mask\[u\]),/.exact              (exact_vector[u]),/
