# The bank select keeps its value through a core reset
s/bank_sel <= 1'b0;/bank_sel <= bank_sel;/
