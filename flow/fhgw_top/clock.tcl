# the trunk to the lanes will run on M7 above the lane row
set_wire_rc -clock -layer M7
