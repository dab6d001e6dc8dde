# DERATES
# Release 3.0's second read-return bank, read after constraints/home_agent.sdc:
# the 64x64 register file has only a typical view too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
