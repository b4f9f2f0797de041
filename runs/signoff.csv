name,figure,value
galium_vdsp,bench_frame_set_cycles,900
galium_vdsp,bench_issue_permille,999
galium_vdsp,cell_area_um2,884389
galium_vdsp,core_area_um2,2.23763e+06
galium_vdsp,die_area_um2,2.30432e+06
galium_vdsp,excepted_endpoints,4346
galium_vdsp,exceptions,16
galium_vdsp,hold_slack_ns,0.051925
galium_vdsp,max_delays_ns,7.3
galium_vdsp,period_ns,7.3
galium_vdsp,power_mw,17.5842
galium_vdsp,setup_slack_ns,0.208987
galium_vdsp,synth_cells,34329
galium_vdsp,timed_endpoints,28487
galium_vdsp,wire_length_um,3.47986e+06
galium_vdsp-discard,bench_frame_set_cycles,900
galium_vdsp-discard,bench_issue_permille,999
galium_vdsp-discard,cell_area_um2,885384
galium_vdsp-discard,core_area_um2,2.23763e+06
galium_vdsp-discard,die_area_um2,2.30432e+06
galium_vdsp-discard,excepted_endpoints,4326
galium_vdsp-discard,exceptions,16
galium_vdsp-discard,hold_slack_ns,0.045341
galium_vdsp-discard,max_delays_ns,7.3
galium_vdsp-discard,period_ns,7.3
galium_vdsp-discard,power_mw,33.9004
galium_vdsp-discard,setup_slack_ns,0.224404
galium_vdsp-discard,synth_cells,35221
galium_vdsp-discard,timed_endpoints,28392
galium_vdsp-discard,wire_length_um,3.47527e+06
galium_vdsp8,bench_frame_set_cycles,1175
galium_vdsp8,bench_issue_permille,999
galium_vdsp8,cell_area_um2,1.01969e+06
galium_vdsp8,core_area_um2,2.39563e+06
galium_vdsp8,die_area_um2,2.46463e+06
galium_vdsp8,excepted_endpoints,5278
galium_vdsp8,exceptions,16
galium_vdsp8,hold_slack_ns,0.058303
galium_vdsp8,max_delays_ns,7.3
galium_vdsp8,period_ns,7.3
galium_vdsp8,power_mw,18.9338
galium_vdsp8,setup_slack_ns,0.237159
galium_vdsp8,synth_cells,38270
galium_vdsp8,timed_endpoints,33048
galium_vdsp8,wire_length_um,4.16745e+06
