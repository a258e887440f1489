# The read data select follows the bank select of the current cycle instead of the cycle of the read
s/assign user_weights\[u\] = bank_sel ? bank_data\[u\]\[1\] : bank_data\[u\]\[0\];/assign user_weights[u] = active_bank ? bank_data[u][1] : bank_data[u][0];/
