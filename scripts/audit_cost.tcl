# ==============================================================
# audit_cost.tcl  What a level's timing graph costs a search from each port
# ==============================================================
# A diagnostic for OpenROAD, run in a sign-off timing folder's inputs: the
# Liberty files, database, SPEF, SDC and variables that sign-off's
# generated script for func at SS names (read from its header, not run).
# The SDC is sourced whole, exceptions included, with the clocks
# propagated and on-chip variation, as sign-off times the mode. Then, by
# COST_MODE:
#   ports      the time of one min-and-max path search from or to each
#              port of COST_PORTS, and the graph's tag, clock-info and
#              path counts
#   histogram  how many pins hold how many paths
#   where      the paths at each instance's output (rise, max), summed by
#              the first two levels of hierarchy, with each flat gate apart
#   fanin      the register start points, by name, of the 40 flat gates
#              that hold the most paths, from a 'where' log (COST_WHERE)
#
#   COST_FOLDER=build/signoff/sundew_omb_1200 COST_MODE=ports \
#   COST_PORTS="mesh_wdata[0] ahb_haddr[0]" openroad -exit scripts/audit_cost.tcl
namespace eval ::so {}
set folder $::env(COST_FOLDER)
set header [open $folder/timing/func/SS/audit.tcl]
set text [read $header]
close $header
foreach line [split $text \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|root|vars) } $line]} { eval $line }
}
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set started [clock milliseconds]
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
cd $::so::root
foreach file $::so::sdc { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max
puts "setup: [expr {[clock milliseconds] - $started}] ms"

proc counts {} {
    puts "tags [sta::tag_count] tag_groups [sta::tag_group_count] clk_infos [sta::clk_info_count] paths [sta::path_count]"
}

proc paths_at {pin} {
    set most 0
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        set count 0
        while {[$iterator has_next]} { $iterator next; incr count }
        $iterator finish
        if {$count > $most} { set most $count }
    }
    return $most
}

switch $::env(COST_MODE) {
    ports {
        counts
        foreach name $::env(COST_PORTS) {
            set port [get_ports $name]
            set way [get_property $port direction]
            set start [clock microseconds]
            if {$way eq "input"} {
                set ends [find_timing_paths -path_delay min_max -from $port]
            } else {
                set ends [find_timing_paths -path_delay min_max -to $port]
            }
            puts [format "port %-20s %-6s %8.1f ms  ends %d" $name $way \
                      [expr {([clock microseconds] - $start) / 1000.0}] [llength $ends]]
        }
        counts
    }
    histogram {
        puts "endpoint_paths [sta::endpoint_path_count]"
        sta::report_path_count_histogram
    }
    where {
        set sum {}
        set big {}
        foreach inst [get_cells -hierarchical *] {
            set name [get_full_name $inst]
            set most 0
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                set count [paths_at $pin]
                if {$count > $most} { set most $count }
            }
            regsub {\..*$} $name {} group
            regexp {^([^.]+\.[^.\[]+)} $name -> group
            dict incr sum $group $most
            if {$most >= 500} { dict incr big $group }
        }
        foreach {group paths} [lsort -stride 2 -index 1 -integer -decreasing $sum] {
            puts [format "where %-40s paths %9d  instances>=500 %d" $group $paths \
                      [expr {[dict exists $big $group] ? [dict get $big $group] : 0}]]
        }
    }
    fanin {
        set names {}
        set log [open $::env(COST_WHERE)]
        foreach line [split [read $log] \n] {
            if {[regexp {^where (_\d+_) +paths +(\d+)} $line -> name paths] && [llength $names] < 40} {
                lappend names $name
            }
        }
        close $log
        foreach name $names {
            set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            set starts [get_fanin -to $pins -flat -startpoints_only]
            set by {}
            foreach start $starts {
                set label [get_full_name $start]
                regsub {\[[0-9]+\].*$} $label {} label
                regsub {\$.*$} $label {} label
                dict incr by $label
            }
            puts "gate $name [get_property [get_cells $name] ref_name] startpoints [llength $starts]:\
                  [lrange [lsort -stride 2 -index 1 -integer -decreasing $by] 0 7]"
        }
    }
    default { error "COST_MODE is one of ports, histogram, where, fanin" }
}
