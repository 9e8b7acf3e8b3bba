set flow $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# The block as the timing model stands for it: the kit's Liberty with the
# SDC's derates, the corner's parasitics and the clock ports undriven. The
# model's own session scales the Liberty instead and has no net derates,
# and its figures differ from these by up to 27 ps at slow (rx_valid).
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach view [lsort [glob $kit/lib/RM_*_$macros.lib]] {
    read_liberty $view
}
read_db $flow/final/$top.odb
read_spef $views/$top.$corner.spef
set ::clock_tree_built 1
read_sdc $views/timing/$top.views.sdc

proc ns {time} {
    return [sta::time_sta_ui $time]
}

# check and clock-to-output figures of every port, as write_timing_model
# defines them
set file [open $views/timing/partial_figures_$corner.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [llength [get_clocks -quiet $name]]} {
        continue
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            if {$direction eq "input"} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side] {
                    if {![$end is_check]} {
                        continue
                    }
                    set data [expr {[ns [$end data_arrival_time]] - [ns [[[$end path] start_path] arrival]]}]
                    set latency [ns [$end target_clk_delay]]
                    set figure [expr {($side eq "max" ? $data - $latency : $latency - $data) + [ns [$end margin]]}]
                    set kind [expr {$side eq "max" ? "setup" : "hold"}]
                    puts $file [list $name $kind $edge [sta::get_name [$end target_clk]] $figure]
                }
            } else {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side] {
                    if {![$end is_output_delay]} {
                        continue
                    }
                    set kind [expr {$side eq "max" ? "late" : "early"}]
                    set load [expr {[sta::port_ext_pin_cap $port $side] * 1e12}]
                    puts $file [list $name $kind $edge [sta::get_name [get_property $end startpoint_clock]] \
                        [ns [$end data_arrival_time]] $load]
                }
            }
        }
    }
}
close $file

# clock arrival at every register, late and early
# The hand-off SDC moves its port budgets by the reference pin's arrival
# when the timing model stands in for the netlist.
set file [open $views/timing/partial_arrival_$corner.txt w]
foreach pin [all_registers -clock_pins] {
    puts $file [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file

file rename -force $views/timing/partial_figures_$corner.txt $views/timing/figures_$corner.txt
file rename -force $views/timing/partial_arrival_$corner.txt $views/timing/arrival_$corner.txt
puts "views_figures: $views/timing/figures_$corner.txt and arrival_$corner.txt written"
