s/assign bank_busy   = read_enable && (read_row\[0\] == head_half) && !row_marker;/assign bank_busy   = read_enable \&\& ((read_row[0] == head_half) || (row_index == 3'd7)) \&\& !row_marker;/
