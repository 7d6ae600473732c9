name,figure,value
kmc,bench_broadcasts_per_cycle,1
kmc,broadcast_rate_mhz,850.34
kmc,cell_area_um2,5945.67
kmc,core_area_um2,69149.8
kmc,die_area_um2,69741.4
kmc,excepted_endpoints,812
kmc,exceptions,6
kmc,hold_slack_ns,0.005041
kmc,max_delays_ns,11.176
kmc,period_ns,1.176
kmc,power_mw,61.0739
kmc,setup_slack_ns,0.025516
kmc,synth_cells,39683
kmc,timed_endpoints,29382
kmc,wire_length_um,707490
kmc_command_error,bench_broadcasts_per_cycle,1
kmc_command_error,broadcast_rate_mhz,850.34
kmc_command_error,cell_area_um2,5948.03
kmc_command_error,core_area_um2,69149.8
kmc_command_error,die_area_um2,69741.4
kmc_command_error,excepted_endpoints,812
kmc_command_error,exceptions,6
kmc_command_error,hold_slack_ns,0.005041
kmc_command_error,max_delays_ns,11.176
kmc_command_error,period_ns,1.176
kmc_command_error,power_mw,61.0797
kmc_command_error,setup_slack_ns,0.025677
kmc_command_error,synth_cells,39346
kmc_command_error,timed_endpoints,29390
kmc_command_error,wire_length_um,707706
kmc_launch_wait,bench_broadcasts_per_cycle,1
kmc_launch_wait,broadcast_rate_mhz,850.34
kmc_launch_wait,cell_area_um2,5930.98
kmc_launch_wait,core_area_um2,69149.8
kmc_launch_wait,die_area_um2,69741.4
kmc_launch_wait,excepted_endpoints,812
kmc_launch_wait,exceptions,6
kmc_launch_wait,hold_slack_ns,0.005021
kmc_launch_wait,max_delays_ns,11.176
kmc_launch_wait,period_ns,1.176
kmc_launch_wait,power_mw,61.0039
kmc_launch_wait,setup_slack_ns,0.026525
kmc_launch_wait,synth_cells,39306
kmc_launch_wait,timed_endpoints,29468
kmc_launch_wait,wire_length_um,701331
kmc_spare,bench_broadcasts_per_cycle,1
kmc_spare,broadcast_rate_mhz,850.34
kmc_spare,cell_area_um2,5930.98
kmc_spare,core_area_um2,69149.8
kmc_spare,die_area_um2,69741.4
kmc_spare,excepted_endpoints,812
kmc_spare,exceptions,6
kmc_spare,hold_slack_ns,0.005055
kmc_spare,max_delays_ns,11.176
kmc_spare,period_ns,1.176
kmc_spare,power_mw,60.9978
kmc_spare,setup_slack_ns,0.026512
kmc_spare,synth_cells,39407
kmc_spare,timed_endpoints,29466
kmc_spare,wire_length_um,700471
kmc_speed_950,bench_broadcasts_per_cycle,1
kmc_speed_950,broadcast_rate_mhz,950.57
kmc_speed_950,cell_area_um2,5925.44
kmc_speed_950,core_area_um2,69149.8
kmc_speed_950,die_area_um2,69741.4
kmc_speed_950,excepted_endpoints,812
kmc_speed_950,exceptions,6
kmc_speed_950,grade_rate_mhz,950.57
kmc_speed_950,hold_slack_ns,0.005241
kmc_speed_950,max_delays_ns,11.052
kmc_speed_950,period_ns,1.052
kmc_speed_950,power_mw,62.3091
kmc_speed_950,setup_slack_ns,0.014575
kmc_speed_950,synth_cells,39346
kmc_speed_950,timed_endpoints,29390
kmc_speed_950,wire_length_um,698959
