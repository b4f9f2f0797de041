name,figure,value
galium_vdsp,bench_frame_set_cycles,1175
galium_vdsp,bench_issue_permille,999
galium_vdsp,cell_area_um2,1.01648e+06
galium_vdsp,core_area_um2,2.41914e+06
galium_vdsp,die_area_um2,2.48845e+06
galium_vdsp,excepted_endpoints,5164
galium_vdsp,exceptions,16
galium_vdsp,hold_slack_ns,0.05231
galium_vdsp,max_delays_ns,7.3
galium_vdsp,period_ns,7.3
galium_vdsp,power_mw,38.1561
galium_vdsp,setup_slack_ns,0.028496
galium_vdsp,synth_cells,39945
galium_vdsp,timed_endpoints,32726
galium_vdsp,wire_length_um,4.14975e+06
