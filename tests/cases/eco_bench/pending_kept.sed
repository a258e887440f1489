# A mask that waits for its boundary survives a core reset in the decoder
s/^      mask_pending <= 1'b0;$/      mask_pending <= mask_pending;/
