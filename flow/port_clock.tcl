# Clock arrival at the port registers of clk
# Sign-off measures the clock arrival at every register on a port path of
# clk against the mean arrival at all registers of clk, at most 0.5 ns
# apart at each corner. The tree stage (flow/cts_post.tcl) and the ECO's
# skew pass (flow/eco.tcl) both bring the early port registers to that
# mean with a buffer of their own and delay cells ahead of it. A port
# register that arrives late cannot be moved this way; it is reported.

# Registers on port paths of clk, with their clock arrival
# rst_n and spi_cs_n are asynchronous inputs with synchronizers of their own,
# so their first stages are left out.
proc port_registers {} {
  set registers [dict create]
  foreach {direction ports} [list -to [all_outputs] -from [all_inputs -no_clocks]] {
    foreach port $ports {
      if {[get_full_name $port] in {rst_n spi_cs_n}} continue
      # A port held by case analysis reads a slack of exactly 0, and the
      # timer's paths from it crashed OpenSTA (signal 11, run 012).
      if {[get_property $port slack_max] eq "0.000000" || [get_property $port slack_max] == 0.0} continue
      foreach path [find_timing_paths $direction $port -path_delay max -group_path_count 8 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set end [expr {$direction eq "-to" ? "startpoint" : "endpoint"}]
        set clock [get_property $path ${end}_clock]
        if {$clock eq "" || [get_full_name $clock] ne "clk"} continue
        set pin [get_pins -quiet [file dirname [get_full_name [get_property $path $end]]]/CLK]
        if {$pin ne ""} {
          dict set registers [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $registers
}

# Mean clock arrival over the clock pins of every register of clk
proc clk_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "port_clock: no register of clk has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# Port registers that arrive more than EARLY ns before the mean get a
# sg13g2_buf_4 of their own on each clock net they share, and delay cells
# ahead of it until they are within EARLY of the mean. The buffer keeps the
# clock edge sharp at the registers. Returns the number of groups delayed.
proc balance_port_clocks {prefix early} {
  set mean [clk_mean_arrival]
  set registers [port_registers]
  set arrivals [dict values $registers]
  puts [format "port clocks: %d port registers of clk, arrivals %.3f to %.3f ns, mean of all clk registers %.3f ns" \
    [dict size $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  set groups [dict create]
  dict for {pin arrival} $registers {
    if {$arrival < $mean - $early} {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    } elseif {$arrival > $mean + $early} {
      puts [format "port clocks: %s late, %.3f ns" $pin $arrival]
    }
  }
  set index 0
  dict for {net pins} $groups {
    set name ${prefix}_$index
    # insert_buffer appends a number to the names it is given.
    set drive [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name ${name}_drive \
                 -net_name ${name}_drive_net]
    for {set step 0} {$step < 8} {incr step} {
      set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
      if {$arrival >= $mean - $early} break
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [get_full_name $drive]/A] \
        -buffer_name ${name}_delay$step -net_name ${name}_delay${step}_net
    }
    puts [format "port clocks: %s, %d registers on %s, %d delay cells, arrival %.3f ns" $name [llength $pins] $net $step \
      [get_property [get_pins [lindex $pins 0]] arrival_max_rise]]
    incr index
  }
  return $index
}
