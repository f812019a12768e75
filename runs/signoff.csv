name,figure,value
ruhr_ime,bench_cycles_per_line,14.1
ruhr_ime,bench_read_latency_cycles,24
ruhr_ime,cell_area_um2,11171.1
ruhr_ime,core_area_um2,28764.6
ruhr_ime,die_area_um2,30264.6
ruhr_ime,excepted_endpoints,8
ruhr_ime,exceptions,6
ruhr_ime,hold_slack_ns,0.015812
ruhr_ime,max_delays_ns,11.111
ruhr_ime,period_ns,1.111
ruhr_ime,power_mw,40.0562
ruhr_ime,setup_slack_ns,0.02172
ruhr_ime,synth_cells,55918
ruhr_ime,timed_endpoints,57179
ruhr_ime,wire_length_um,603552
