set core_utilization 0.19
set core_aspect 1.5
set macro_halo 2.0
