name,figure,value
galium_vdsp,bench_frame_set_cycles,1175
galium_vdsp,bench_issue_permille,999
galium_vdsp,cell_area_um2,1.01904e+06
galium_vdsp,core_area_um2,2.41792e+06
galium_vdsp,die_area_um2,2.48722e+06
galium_vdsp,excepted_endpoints,352
galium_vdsp,exceptions,14
galium_vdsp,hold_slack_ns,-0.155557
galium_vdsp,max_delays_ns,7.3
galium_vdsp,period_ns,7.3
galium_vdsp,power_mw,36.4789
galium_vdsp,setup_slack_ns,-9.25316
galium_vdsp,synth_cells,39587
galium_vdsp,timed_endpoints,32726
galium_vdsp,wire_length_um,4.13701e+06
