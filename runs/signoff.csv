name,figure,value
spi4rx,bench_cycles,12440
spi4rx,bench_egress_entries_per_kcycle,1000
spi4rx,bench_lookups_per_kcycle,1000
spi4rx,cell_area_um2,1.0508e+06
spi4rx,core_area_um2,5.38533e+06
spi4rx,die_area_um2,5.4884e+06
spi4rx,excepted_endpoints,8790
spi4rx,exceptions,23
spi4rx,hold_slack_ns,0.043655
spi4rx,max_delays_ns,13.333
spi4rx,period_ns,13.333
spi4rx,power_mw,147.583
spi4rx,setup_slack_ns,0.10624
spi4rx,synth_cells,59689
spi4rx,timed_endpoints,97779
spi4rx,wire_length_um,6.11013e+06
