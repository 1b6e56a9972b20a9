name,figure,value
spi4rx,bench_cycles,12440
spi4rx,bench_egress_entries_per_kcycle,1000
spi4rx,bench_lookups_per_kcycle,1000
spi4rx,cell_area_um2,1.06902e+06
spi4rx,core_area_um2,5.38533e+06
spi4rx,die_area_um2,5.4884e+06
spi4rx,excepted_endpoints,8786
spi4rx,exceptions,23
spi4rx,hold_slack_ns,0.052004
spi4rx,max_delays_ns,13.333
spi4rx,period_ns,13.333
spi4rx,power_mw,155.375
spi4rx,setup_slack_ns,0.057055
spi4rx,synth_cells,59689
spi4rx,timed_endpoints,97777
spi4rx,wire_length_um,6.14009e+06
