s/assign status_load = status_sync \& ~status_ack \& core_live;/assign status_load = status_sync \& ~status_ack;/
s/if (!core_live) begin/if (1'b0) begin/
