# Boundary between lanes and pool

# Lane request pins on the pool edge, in lane coordinates
set REQUEST_PIN_BOTTOM 71.0
set REQUEST_PIN_PITCH 0.48

# Heights of the lanes and the pool at the top: lanes 1 and 3 level with
# the pool's south edge, lanes 0 and 2 one lane and a channel higher
set UPPER_LANE_OFFSET 110.784

# Clock insertion delay of both partitions, mean at the registers at the
# slow corner with the late derate, in ps
set CLOCK_INSERTION_TARGET 345
