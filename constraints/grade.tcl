# corner role
# signoff sets SIGNOFF_ROLE and SIGNOFF_CORNER for each session, the flow sets
# SIGNOFF_CORNER alone. A session with neither takes the slow corner's
# derates, which are the tighter ones.
set grade_role slow
foreach grade_name {SIGNOFF_ROLE SIGNOFF_CORNER} {
    if {[info exists ::$grade_name]} {
        set grade_value [set ::$grade_name]
    } elseif {[info exists ::env($grade_name)]} {
        set grade_value $::env($grade_name)
    } else {
        continue
    }
    switch -glob -- $grade_value {
        slow* { set grade_role slow }
        typ* { set grade_role typical }
        fast* { set grade_role fast }
        default { error "grade.tcl: no corner role in $grade_name = $grade_value" }
    }
    break
}

# variation and ageing
# 5% on-chip variation times 5% ageing at the slow corner, 5% alone elsewhere
set grade_late [expr {$grade_role eq "slow" ? 1.05 * 1.05 : 1.05}]
set grade_early 0.95
set_timing_derate -late $grade_late -cell_delay
set_timing_derate -late $grade_late -net_delay
set_timing_derate -early $grade_early -cell_delay
set_timing_derate -early $grade_early -net_delay

# transition limits
# OpenSTA keeps the tighter of these and each Liberty pin's own limit
set_max_transition 1.5 [current_design]
if {[llength [all_clocks]]} {
    set_max_transition -clock_path 0.8 [all_clocks]
}

# half perimeter of a net's pins, um
proc clock_net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# clock trunk rule
# Every clock net above the leaf buffers gets twice the minimum width and
# spacing on Metal4 and Metal5. Leaf nets keep the default rule. Call after
# the tree is built, at each level. A hardened partition named in
# pass_masters carries its own tree, so a net into its clock pin is trunk.
# A net whose pins span less than min_span um keeps the default rule.
proc assign_clock_trunk_rule {{rule_name clock_trunk} {pass_masters {}} {min_span 0}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set widths {}
        set spacings {}
        foreach layer_name {Metal4 Metal5} {
            set layer [$tech findLayer $layer_name]
            lappend widths $layer_name [ord::dbu_to_microns [expr {2 * [$layer getMinWidth]}]]
            lappend spacings $layer_name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
        }
        create_ndr -name $rule_name -width $widths -spacing $spacings
        set rule [$block findNonDefaultRule $rule_name]
    }

    set trunk 0
    set leaf 0
    set short 0
    foreach net [sta::find_all_clk_nets] {
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} continue
            if {[$master getName] in $pass_masters} continue
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} continue
            incr sinks
        }
        if {$loads == 0 || $sinks > 0} {
            incr leaf
            continue
        }
        if {$min_span > 0 && [clock_net_span $net] < $min_span} {
            incr short
            continue
        }
        $net setNonDefaultRule $rule
        incr trunk
    }
    puts "clock trunk rule $rule_name on $trunk nets, $leaf leaf nets and $short short nets on the default rule"
    return $trunk
}
