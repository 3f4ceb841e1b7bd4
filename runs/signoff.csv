name,figure,value
ddrc,bench_line_cycles,8
ddrc,bench_read_window_end_ns,10632.7
ddrc,bench_read_window_start_ns,6077.9
ddrc,bench_row_hit_read_columns,1024
ddrc,bench_row_hit_write_columns,1024
ddrc,bench_starve_bank_read_cycles,306
ddrc,bench_starve_bank_write_cycles,51
ddrc,bench_write_line_cycles,8
ddrc,bench_write_window_end_ns,16955.5
ddrc,bench_write_window_start_ns,12400.7
ddrc,cell_area_um2,14308.7
ddrc,core_area_um2,35685.7
ddrc,die_area_um2,37406.9
ddrc,excepted_endpoints,708
ddrc,exceptions,16
ddrc,hold_slack_ns,0.008763
ddrc,max_delays_ns,1.66656
ddrc,period_ns,0.555556
ddrc,power_mw,52.3392
ddrc,setup_slack_ns,0.019679
ddrc,synth_cells,82473
ddrc,timed_endpoints,76210
ddrc,wire_length_um,727467
ddrc_3733,bench_line_cycles,8
ddrc_3733,bench_read_window_end_ns,10403.5
ddrc_3733,bench_read_window_start_ns,6012.6
ddrc_3733,bench_row_hit_read_columns,1024
ddrc_3733,bench_row_hit_write_columns,1024
ddrc_3733,bench_starve_bank_read_cycles,302
ddrc_3733,bench_starve_bank_write_cycles,51
ddrc_3733,bench_write_line_cycles,8
ddrc_3733,bench_write_window_end_ns,16481.7
ddrc_3733,bench_write_window_start_ns,12090.8
ddrc_3733,cell_area_um2,14265.7
ddrc_3733,core_area_um2,35685.7
ddrc_3733,die_area_um2,37406.9
ddrc_3733,excepted_endpoints,708
ddrc_3733,exceptions,16
ddrc_3733,hold_slack_ns,0.009404
ddrc_3733,max_delays_ns,1.60671
ddrc_3733,period_ns,0.535714
ddrc_3733,power_mw,54.2909
ddrc_3733,setup_slack_ns,0.034582
ddrc_3733,synth_cells,82057
ddrc_3733,timed_endpoints,76210
ddrc_3733,wire_length_um,723432
ddrc_eco_crossbar,bench_line_cycles,8
ddrc_eco_crossbar,bench_read_window_end_ns,10632.7
ddrc_eco_crossbar,bench_read_window_start_ns,6077.9
ddrc_eco_crossbar,bench_starve_bank_read_cycles,306
ddrc_eco_crossbar,bench_starve_bank_write_cycles,51
ddrc_eco_crossbar,cell_area_um2,14289.8
ddrc_eco_crossbar,core_area_um2,35685.7
ddrc_eco_crossbar,die_area_um2,37406.9
ddrc_eco_crossbar,excepted_endpoints,708
ddrc_eco_crossbar,exceptions,16
ddrc_eco_crossbar,hold_slack_ns,0.011807
ddrc_eco_crossbar,max_delays_ns,1.66656
ddrc_eco_crossbar,period_ns,0.555556
ddrc_eco_crossbar,power_mw,49.7536
ddrc_eco_crossbar,setup_slack_ns,0.020426
ddrc_eco_crossbar,synth_cells,81540
ddrc_eco_crossbar,timed_endpoints,76078
ddrc_eco_crossbar,wire_length_um,734863
