name,figure,value
mawenzi_pdcch,bench_lanes,1
mawenzi_pdcch,bench_slot_cycles,23116
mawenzi_pdcch,cell_area_um2,7373.57
mawenzi_pdcch,core_area_um2,33679.2
mawenzi_pdcch,die_area_um2,34498.7
mawenzi_pdcch,excepted_endpoints,904
mawenzi_pdcch,exceptions,15
mawenzi_pdcch,hold_slack_ns,0.009257
mawenzi_pdcch,max_delays_ns,11
mawenzi_pdcch,period_ns,1
mawenzi_pdcch,power_mw,81.5994
mawenzi_pdcch,setup_slack_ns,0.027583
mawenzi_pdcch,slot_lane_cycles,22860
mawenzi_pdcch,synth_cells,48798
mawenzi_pdcch,timed_endpoints,36992
mawenzi_pdcch,wire_length_um,423182
mawenzi_pdcch_1100mhz,bench_lanes,1
mawenzi_pdcch_1100mhz,bench_slot_cycles,23116
mawenzi_pdcch_1100mhz,cell_area_um2,7646.86
mawenzi_pdcch_1100mhz,core_area_um2,33679.2
mawenzi_pdcch_1100mhz,die_area_um2,34498.7
mawenzi_pdcch_1100mhz,excepted_endpoints,904
mawenzi_pdcch_1100mhz,exceptions,15
mawenzi_pdcch_1100mhz,hold_slack_ns,0.009583
mawenzi_pdcch_1100mhz,max_delays_ns,10.909
mawenzi_pdcch_1100mhz,period_ns,0.909
mawenzi_pdcch_1100mhz,power_mw,90.2213
mawenzi_pdcch_1100mhz,setup_slack_ns,0.022815
mawenzi_pdcch_1100mhz,slot_lane_cycles,22860
mawenzi_pdcch_1100mhz,synth_cells,48983
mawenzi_pdcch_1100mhz,timed_endpoints,36992
mawenzi_pdcch_1100mhz,wire_length_um,440328
mawenzi_pdcch_llr_symmetric,bench_lanes,1
mawenzi_pdcch_llr_symmetric,bench_slot_cycles,23116
mawenzi_pdcch_llr_symmetric,cell_area_um2,7373.92
mawenzi_pdcch_llr_symmetric,core_area_um2,33679.2
mawenzi_pdcch_llr_symmetric,die_area_um2,34498.7
mawenzi_pdcch_llr_symmetric,excepted_endpoints,904
mawenzi_pdcch_llr_symmetric,exceptions,15
mawenzi_pdcch_llr_symmetric,hold_slack_ns,0.009257
mawenzi_pdcch_llr_symmetric,max_delays_ns,11
mawenzi_pdcch_llr_symmetric,period_ns,1
mawenzi_pdcch_llr_symmetric,power_mw,81.6004
mawenzi_pdcch_llr_symmetric,setup_slack_ns,0.027583
mawenzi_pdcch_llr_symmetric,slot_lane_cycles,22860
mawenzi_pdcch_llr_symmetric,synth_cells,48889
mawenzi_pdcch_llr_symmetric,timed_endpoints,36992
mawenzi_pdcch_llr_symmetric,wire_length_um,423191
mawenzi_pdcch_power,bench_lanes,1
mawenzi_pdcch_power,bench_slot_cycles,23116
mawenzi_pdcch_power,cell_area_um2,7545.94
mawenzi_pdcch_power,core_area_um2,33679.2
mawenzi_pdcch_power,die_area_um2,34498.7
mawenzi_pdcch_power,excepted_endpoints,904
mawenzi_pdcch_power,exceptions,15
mawenzi_pdcch_power,hold_slack_ns,0.009708
mawenzi_pdcch_power,max_delays_ns,11
mawenzi_pdcch_power,period_ns,1
mawenzi_pdcch_power,power_mw,73.9164
mawenzi_pdcch_power,setup_slack_ns,0.035612
mawenzi_pdcch_power,slot_lane_cycles,22860
mawenzi_pdcch_power,standard_cell_power_mw,12.5226
mawenzi_pdcch_power,synth_cells,49508
mawenzi_pdcch_power,timed_endpoints,37104
mawenzi_pdcch_power,wire_length_um,433733
mawenzi_pdcch_spares,bench_lanes,1
mawenzi_pdcch_spares,bench_slot_cycles,23116
mawenzi_pdcch_spares,cell_area_um2,7728
mawenzi_pdcch_spares,core_area_um2,33679.2
mawenzi_pdcch_spares,die_area_um2,34498.7
mawenzi_pdcch_spares,excepted_endpoints,904
mawenzi_pdcch_spares,exceptions,15
mawenzi_pdcch_spares,hold_slack_ns,0.009218
mawenzi_pdcch_spares,max_delays_ns,10.909
mawenzi_pdcch_spares,period_ns,0.909
mawenzi_pdcch_spares,power_mw,90.451
mawenzi_pdcch_spares,setup_slack_ns,0.022262
mawenzi_pdcch_spares,slot_lane_cycles,22860
mawenzi_pdcch_spares,synth_cells,48983
mawenzi_pdcch_spares,timed_endpoints,37196
mawenzi_pdcch_spares,wire_length_um,438600
mawenzi_pdcch_status_fallback,bench_lanes,1
mawenzi_pdcch_status_fallback,bench_slot_cycles,23116
mawenzi_pdcch_status_fallback,cell_area_um2,7728
mawenzi_pdcch_status_fallback,core_area_um2,33679.2
mawenzi_pdcch_status_fallback,die_area_um2,34498.7
mawenzi_pdcch_status_fallback,excepted_endpoints,908
mawenzi_pdcch_status_fallback,exceptions,15
mawenzi_pdcch_status_fallback,hold_slack_ns,0.009221
mawenzi_pdcch_status_fallback,max_delays_ns,10.909
mawenzi_pdcch_status_fallback,period_ns,0.909
mawenzi_pdcch_status_fallback,power_mw,90.5043
mawenzi_pdcch_status_fallback,setup_slack_ns,0.022262
mawenzi_pdcch_status_fallback,slot_lane_cycles,22860
mawenzi_pdcch_status_fallback,synth_cells,49677
mawenzi_pdcch_status_fallback,timed_endpoints,37206
mawenzi_pdcch_status_fallback,wire_length_um,439083
