source [file dirname [info script]]/setup.tcl
load_checkpoint pdn

# The free core outside the macros and halos is filled to about 40%, so a
# target density of 0.6 spreads the logic along the channels without letting
# it pile up at their mouths.
global_placement -timing_driven -routability_driven -density 0.6

# buffers from the timing-driven passes join the supplies
global_connect

save_checkpoint global_place
