symbol_sync_delay.sv
symbol_sync_twiddle.sv
symbol_sync_butterfly.sv
symbol_sync_rotator.sv
symbol_sync_fft.sv
symbol_sync_correlator.sv
symbol_sync_cordic.sv
symbol_sync_search.sv
symbol_sync.sv
