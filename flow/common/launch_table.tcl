# ============================================================================
# launch_table.tcl : launching register of each output of a timed level
# ============================================================================

# The timing-model writer builds each clock-to-output arc from the launching
# register's midway clock latency, halfway between its early and late
# arrival, and the same holds for the clock tree inside a partition. The
# start of each output's worst late and worst early path, with the clock
# latencies and slew of its register or partition, lets correct_view.py put
# the late latency into the setup arcs and the early latency into the hold
# arcs. The level must be timed with its constraints and parasitics read.
proc write_launch_table {path} {
  set handle [open $path w]
  puts $handle "port\tside\tstart\tregister\tmaster\tearly_ps\tlate_ps\tslew_ps"
  foreach port [get_ports * -filter "direction == output"] {
    foreach side {max min} {
      foreach end [find_timing_paths -to $port -path_delay $side] {
        set start [get_property $end startpoint]
        set instance [file dirname [get_full_name $start]]
        set register [lindex [get_pins -quiet [list $instance/CLK $instance/clk]] 0]
        if {$register eq ""} {
          close $handle
          error "no clock pin on $instance for [get_full_name $port]"
        }
        set register [get_full_name $register]
        puts $handle [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $port] $side \
          [get_full_name $start] $register \
          [get_property [get_cells $instance] ref_name] {*}[pin_arrival [get_pins $register]]]
      }
    }
  }
  close $handle
}
