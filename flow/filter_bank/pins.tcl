# Bank pin sides

# Put every bank pin on the south edge, which faces the top's spine
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
