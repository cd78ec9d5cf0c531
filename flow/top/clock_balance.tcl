# Clock balance between the two domains and against the slices

# Return the gap between the means of clk_core's and clk_axi's registers, over the corners
# The trees have more wire than the chains that balance them, and wire delay changes less from
# corner to corner than cell delay. A gap that is closed at the slow corner alone opened to
# 94 ps at the fast one, which hold repair then filled with buffers that broke setup at the slow
# one, so the mean over the corners is closed.
proc clock_gap {} {
    set gaps {}
    foreach corner $::top_corners {
        set core_mean [clock_mean [clock_arrivals clk_core $corner]]
        set axi_mean [clock_mean [clock_arrivals clk_axi $corner]]
        puts [format "balance: %s clk_core %.1f ps, clk_axi %.1f ps" $corner $core_mean $axi_mean]
        lappend gaps [expr {$core_mean - $axi_mean}]
    }
    expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}
}

# Return {slice gap} of each slice's registers before the top's, the mean over the corners
proc slice_gaps {} {
    set gaps [dict create]
    foreach corner $::top_corners {
        set top_mean [clock_mean [clock_arrivals clk_core $corner]]
        dict for {slice times} [slice_arrivals clk_core $corner] {
            dict lappend gaps $slice [expr {$top_mean - [tcl::mathop::+ {*}$times] / 2}]
        }
    }
    dict map {slice values} $gaps { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

# Insert count buffers of a cell in front of the given loads, each in front of the last
proc clock_delay {name loads cell count location} {
    set earlier [get_cells -quiet ${name}_balance*]
    if {[llength $earlier]} { unset_dont_touch $earlier }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name ${name}_balance \
            -net_name ${name}_balance_net -location $location
    }
    set_dont_touch [get_cells ${name}_balance*]
    detailed_placement
    estimate_parasitics {*}$::estimate
}

# Delay the earlier clock's root until the two means meet
# The trees are built apart, and the small clk_axi tree comes out some hundreds of ps earlier
# than clk_core, whose tree also waits for the slices' insertion delay. Every path between the
# domains sees the gap as skew. A chain of plain buffers behind the earlier port takes it up,
# since buffers keep the tree's own ratio of fast to slow delay. The first buffer measures the
# step, and the rest go in a few rounds while the gap is over 8 ps.
proc balance_domains {} {
    set block [ord::get_db_block]
    set gap [clock_gap]
    if {abs($gap) <= 8.0} return
    set port [expr {$gap > 0 ? "clk_axi" : "clk_core"}]
    set sign [expr {$gap > 0 ? 1 : -1}]
    set box [[$block findBTerm $port] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 1.5}]]
    set count 1
    for {set round 0} {$round < 6 && $gap * $sign > 8.0} {incr round} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
        set cell [expr {$gap * $sign > 20.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        clock_delay $port $loads $cell $count $location
        set next [clock_gap]
        set step [expr {($gap - $next) * $sign / $count}]
        set gap $next
        set count [expr {$step > 1.0 ? max(1, int(floor($gap * $sign / $step))) : 1}]
    }
    puts [format "balance: clk_axi minus clk_core %.1f ps" [expr {-$gap}]]
}

# Delay each slice's clock until its registers meet the top's
# Routing slows the leaves of the top's tree, which run on the lower layers, more than the
# branches to the slices, which end in a single buffer beside each slice's pin. The slices'
# registers then come early by 100 to 250 ps, which the long port paths pay for twice. Buffers
# go in front of the buffer that drives the slice's pin, where they drive one input; a slice
# that comes late is only reported. The first buffer measures the step, as for the domains.
proc balance_slices {} {
    set block [ord::get_db_block]
    set steps [dict create]
    set counts [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        dict for {slice gap} [slice_gaps] {
            puts [format "balance: %s registers %.1f ps before the top's" $slice $gap]
            if {[dict exists $counts $slice]} {
                dict set steps $slice [expr {([dict get $counts $slice gap] - $gap) / [dict get $counts $slice count]}]
            }
            if {$gap <= 8.0} continue

            # Find the input that feeds the slice's clock pin alone
            set net [[[$block findInst $slice] findITerm clk_core] getNet]
            set loads [get_pins $slice/clk_core]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 2 &&
                    [regexp {^BUF} [[$inst getMaster] getName]]} {
                    set loads [get_pins [$inst getName]/A]
                }
            }
            set location [lmap value [lrange [[[$block findInst $slice] findITerm clk_core] getAvgXY] 1 2] {
                ord::dbu_to_microns $value
            }]
            lset location 1 [expr {[lindex $location 1] - 3.0}]

            set step [expr {[dict exists $steps $slice] ? [dict get $steps $slice] : 0.0}]
            set count [expr {$step > 1.0 ? max(1, int(floor($gap / $step))) : 1}]
            set cell [expr {$gap > 20.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
            dict set counts $slice [dict create gap $gap count $count]
            clock_delay $slice $loads $cell $count $location
            set changed 1
        }
        if {!$changed} break
    }
}
