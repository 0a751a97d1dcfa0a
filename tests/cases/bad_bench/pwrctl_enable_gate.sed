s/slice_enable\[s\] <= bank_rst_n\[s\];/slice_enable[s] <= bank_rst_n[s] \& codec_enable \& stream_enable[s \/ 2];/
