name,figure,value
fulmar_rzf,bench_lanes,4
fulmar_rzf,bench_subband_cycles,37024
fulmar_rzf,cell_area_um2,16307.7
fulmar_rzf,core_area_um2,36758.6
fulmar_rzf,die_area_um2,38458.3
fulmar_rzf,excepted_endpoints,31088
fulmar_rzf,exceptions,9
fulmar_rzf,hold_slack_ns,0.00834
fulmar_rzf,max_delays_ns,11.0172
fulmar_rzf,period_ns,1.0172
fulmar_rzf,power_mw,85.9492
fulmar_rzf,setup_slack_ns,0.008314
fulmar_rzf,subband_cycles_x_lanes,148096
fulmar_rzf,synth_cells,117743
fulmar_rzf,timed_endpoints,77436
fulmar_rzf,wire_length_um,561629
fulmar_rzf_eco,bench_lanes,4
fulmar_rzf_eco,bench_subband_cycles,37024
fulmar_rzf_eco,cell_area_um2,16349.7
fulmar_rzf_eco,core_area_um2,36758.6
fulmar_rzf_eco,die_area_um2,38458.3
fulmar_rzf_eco,excepted_endpoints,31148
fulmar_rzf_eco,exceptions,9
fulmar_rzf_eco,hold_slack_ns,0.008417
fulmar_rzf_eco,max_delays_ns,11.0172
fulmar_rzf_eco,period_ns,1.0172
fulmar_rzf_eco,power_mw,86.0028
fulmar_rzf_eco,setup_slack_ns,0.006301
fulmar_rzf_eco,subband_cycles_x_lanes,148096
fulmar_rzf_eco,synth_cells,117614
fulmar_rzf_eco,timed_endpoints,77526
fulmar_rzf_eco,wire_length_um,566755
