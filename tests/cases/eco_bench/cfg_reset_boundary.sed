# The decoder takes a config reset for a replay boundary, so a waiting mask goes out at once
/^  beq_decoder u_decoder (/,/^  );/s/\.boundary       (boundary),/.boundary       (boundary | ~cfg_run_core),/
