name,figure,value
grysbok_rtr,bench_ack_packets,0
grysbok_rtr,bench_ack_packets_l2,600
grysbok_rtr,bench_ack_packets_l3,429
grysbok_rtr,bench_ack_packets_l4,333
grysbok_rtr,bench_idle_end_ns,8312.6
grysbok_rtr,bench_idle_start_ns,2434.1
grysbok_rtr,bench_link_latency_cycles,5
grysbok_rtr,bench_loc_in_flits_per_cycle,1
grysbok_rtr,bench_loc_in_flits_per_cycle_l2,0.8
grysbok_rtr,bench_loc_in_flits_per_cycle_l3,0.857
grysbok_rtr,bench_loc_in_flits_per_cycle_l4,0.889
grysbok_rtr,bench_loc_out_flits_per_cycle_l2,0.8
grysbok_rtr,bench_loc_out_flits_per_cycle_l3,0.857
grysbok_rtr,bench_loc_out_flits_per_cycle_l4,0.8883
grysbok_rtr,bench_local_latency_cycles,5
grysbok_rtr,bench_port_flits_per_cycle,0.8
grysbok_rtr,bench_workload_done_ns,10179.1
grysbok_rtr,bench_workload_end_ns,9580.3
grysbok_rtr,bench_workload_start_ns,2524.3
grysbok_rtr,cell_area_um2,9911.03
grysbok_rtr,core_area_um2,32920.5
grysbok_rtr,die_area_um2,34508.6
grysbok_rtr,excepted_endpoints,49785
grysbok_rtr,exceptions,19
grysbok_rtr,hold_slack_ns,0.01214
grysbok_rtr,max_delays_ns,11.176
grysbok_rtr,period_ns,1.176
grysbok_rtr,power_mw,85.6872
grysbok_rtr,setup_slack_ns,0.057085
grysbok_rtr,synth_cells,45820
grysbok_rtr,timed_endpoints,82061
grysbok_rtr,wire_length_um,532151
grysbok_rtr_host_event,bench_ack_packets,0
grysbok_rtr_host_event,bench_idle_end_ns,8312.6
grysbok_rtr_host_event,bench_idle_start_ns,2434.1
grysbok_rtr_host_event,bench_link_latency_cycles,5
grysbok_rtr_host_event,bench_loc_in_flits_per_cycle,1
grysbok_rtr_host_event,bench_local_latency_cycles,5
grysbok_rtr_host_event,bench_port_flits_per_cycle,1
grysbok_rtr_host_event,bench_workload_end_ns,9580.3
grysbok_rtr_host_event,bench_workload_start_ns,2524.3
grysbok_rtr_host_event,cell_area_um2,9971.15
grysbok_rtr_host_event,core_area_um2,32920.5
grysbok_rtr_host_event,die_area_um2,34508.6
grysbok_rtr_host_event,excepted_endpoints,1344
grysbok_rtr_host_event,exceptions,18
grysbok_rtr_host_event,hold_slack_ns,0.01211
grysbok_rtr_host_event,max_delays_ns,1.176
grysbok_rtr_host_event,period_ns,1.176
grysbok_rtr_host_event,power_mw,86.3412
grysbok_rtr_host_event,setup_slack_ns,0.067032
grysbok_rtr_host_event,synth_cells,46082
grysbok_rtr_host_event,timed_endpoints,65884
grysbok_rtr_host_event,wire_length_um,539986
