# Board drivers and loads, every mode

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# The output pads drive 5 pF, beyond their Liberty limits (2.1 pF, 1.2 ns)
# but inside their delay tables (1 to 15 pF), so the ports get limits of
# their own at the board's load. The 16 mA pads edge in 2.1 ns there. The
# 4 mA pads of stat_* and agc take 5.4 ns, which these outputs can afford,
# as they hold for four cycles.
set_max_capacitance 6.0 [all_outputs]
set_max_transition 4.0 [all_outputs]
set_max_transition 8.0 [get_ports {stat_* agc[*]}]
