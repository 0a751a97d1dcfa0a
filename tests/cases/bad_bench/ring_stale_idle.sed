s/assign status_view\[54\] = level_q\[48\] \& ~stale_q;/assign status_view[54] = level_q[48];/
