# the tree will run on M5 at 19 ohm/um, where the platform estimates 51 ohm/um for clock wire
set_wire_rc -clock -layer M5
