# ----------------------------------------------------------------------------
# spares.tcl   Free spare cells and the nets of STATUS bit 9
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/metal_eco.tcl

set input $::env(ECO_SPARES_INPUT)
if {[file extension $input] eq ".def"} {
    read_physical_views
    read_def $input
} else {
    read_db $input
}

set failed {}

# ==== Spare cells ===========================================================

set spares [spare_cells]
if {![llength $spares]} {
    puts "FAIL: no spare cell in $input"
    exit 1
}

set cell_of  {}
set clusters {}
foreach inst $spares {
    set kind [spare_kind $inst]
    dict set cell_of $kind [[$inst getMaster] getName]
    dict set clusters [regsub {^spare_} [spare_cluster $inst] {}] $kind [spare_free $inst]
}

# Kinds in the order of the flow's spare cell list
set kinds {}
foreach master [dict keys $flow(spare_cells)] {
    dict for {kind cell} $cell_of {
        if {$cell eq $master} {
            lappend kinds $kind
        }
    }
}
foreach kind [lsort [dict keys $cell_of]] {
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
}

# ==== Free spares by cluster ================================================

puts "==== Free spares by cluster"
puts [format "%-16s [join [lrepeat [llength $kinds] %-7s]]" cluster {*}$kinds]
set wholly_free 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set row  {}
    set used 0
    foreach kind $kinds {
        if {![dict exists $clusters $cluster $kind]} {
            lappend row -
        } elseif {[dict get $clusters $cluster $kind]} {
            lappend row free
        } else {
            lappend row used
            set used 1
        }
    }
    if {!$used} {
        incr wholly_free
    }
    puts [format "%-16s [join [lrepeat [llength $kinds] %-7s]]" $cluster {*}$row]
}

puts ""
puts [format "%-8s %-18s %6s %6s" kind cell spares free]
set free_count 0
foreach kind $kinds {
    set total 0
    set free  0
    dict for {cluster cells} $clusters {
        if {[dict exists $cells $kind]} {
            incr total
            incr free [dict get $cells $kind]
        }
    }
    incr free_count $free
    puts [format "%-8s %-18s %6d %6d" $kind [dict get $cell_of $kind] $total $free]
}
puts "[dict size $clusters] clusters, $wholly_free of them wholly free;\
    [llength $spares] spares, $free_count of them free"
if {!$free_count} {
    lappend failed "no free spare"
}

# ==== Nets of STATUS bit 9 ==================================================

# The nets that release 1.2 wired to spares, each found by its truth table
# over the registers that feed it and taken nearest the pin register
set address [lmap bit {0 1 2 3 4 5 6 7} {string cat {u_config_regs.addr_hold\[} $bit {\]$*}}]
set queries [list \
    "link up"     [list {u_link_fifo.u_link_ready_sync.stage2$*}] 0x2 \
    "not execute" [list {u_config_regs.confirm\[2\]$*} {u_config_regs.u_ring_ready_sync.stage2$*} \
                       {u_core_ready.ready_reg$*}] [expr {0xff ^ 0x80}] \
    "not STATUS"  $address [expr {((1 << 256) - 1) ^ (1 << 0x14)}]]

set found {}
if {[catch {location [only_inst {u_config_regs.rdata_reg\[9\]$*}]} target]} {
    lappend failed "pin register: $target"
} else {
    foreach {role patterns table} $queries {
        set tables {}
        if {[catch {
            set sources [lmap pattern $patterns {pin_net [only_inst $pattern] Q}]
            set tables  [truth_tables $sources]
            set net     [nearest_net $tables $table $target]
        } message]} {
            # The other polarity helps to judge whether an inverter spare would do
            set mask  [expr {(1 << (1 << [llength $patterns])) - 1}]
            set other [table_nets $tables [expr {$mask ^ $table}]]
            if {[llength $other]} {
                append message ", [llength $other] nets have the inverse ([[lindex $other 0] getName] first)"
            }
            lappend failed "$role: $message"
            continue
        }
        lappend found $role $net [llength [table_nets $tables $table]]
    }
}

puts ""
puts "==== Nets of STATUS bit 9, taken nearest u_config_regs.rdata_reg\[9\]"
puts [format "%-12s %-40s %-12s %10s %6s" term net driver "um to reg" nets]
foreach {role net count} $found {
    set inst [driver $net]
    puts [format "%-12s %-40s %-12s %10s %6d" $role [$net getName] [[$inst getMaster] getName] \
        [microns [distance [location $inst] $target]] $count]
}

set free_of {}
foreach kind $kinds {
    dict set free_of $kind [free_spares $kind]
}

puts ""
puts "==== Nearest free spares to each driver"
puts [format "%-12s %-8s %-28s %10s" term kind spare "um"]
foreach {role net count} $found {
    set point [location [driver $net]]
    foreach kind $kinds {
        set free [dict get $free_of $kind]
        if {![llength $free]} {
            puts [format "%-12s %-8s %-28s %10s" $role $kind "none free" -]
            continue
        }
        set spare [nearest_spare $free $point]
        puts [format "%-12s %-8s %-28s %10s" $role $kind [$spare getName] \
            [microns [distance [location $spare] $point]]]
    }
}

# ==== Verdict ===============================================================

puts ""
if {[llength $failed]} {
    foreach message $failed {
        puts "FAIL: $message"
    }
    exit 1
}
puts "ECO-SPARES PASS: $free_count free spares in [dict size $clusters] clusters,\
    [expr {[llength $found] / 3}] nets of STATUS bit 9 found"
