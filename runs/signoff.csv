name,figure,value
fulmar_rzf,bench_lanes,4
fulmar_rzf,bench_subband_cycles,37024
fulmar_rzf,cell_area_um2,16307.7
fulmar_rzf,core_area_um2,36758.6
fulmar_rzf,die_area_um2,38458.3
fulmar_rzf,excepted_endpoints,472
fulmar_rzf,exceptions,10
fulmar_rzf,hold_slack_ns,0.00834
fulmar_rzf,max_delays_ns,11.0172
fulmar_rzf,period_ns,1.0172
fulmar_rzf,power_mw,85.9492
fulmar_rzf,setup_slack_ns,0.008314
fulmar_rzf,subband_cycles_x_lanes,148096
fulmar_rzf,synth_cells,117743
fulmar_rzf,timed_endpoints,62128
fulmar_rzf,wire_length_um,561629
