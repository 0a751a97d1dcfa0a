s/assign free_for\[s\] = (~busy_q | ending) \& ~(busy_q \& (owner_q == 1'(s))) \& room\[s\] \& aw_room;/assign free_for[s] = (~busy_q | ending) \& room[s] \& aw_room;/
