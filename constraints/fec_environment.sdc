# Port environment, clock-path slew and on-chip variation, read by every mode of both levels

# Neighbours' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Clock-path slew
# The tree is built to this at the slow corner, which keeps the clock pins
# under sign-off's 150 ps at the typical one.
set_max_transition 0.25 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
