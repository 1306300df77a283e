# scan flip-flops
# SDFH has SE and SI beside the pins of DFFHQN, so odb cannot swap the master in place: each flop is rebuilt
# under its own name on its own nets. SI is held low until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie_low findITerm L] connect $scan_low

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^(ICG|SDFH)} [$master getName]]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        lappend unswapped [list [$inst getName] [$master getName]]
        continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
    foreach {pin net} $links {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_low
    incr swapped
}

# test enables of the clock gates
# synthesis ties the test enable of the gates that it infers low, which would stop their registers in shift
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr rewired
    }
}

# tie cells left without loads
set idle_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || $inst eq $tie_low} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr idle_ties
            break
        }
    }
}
global_connect

note "scan swap: $swapped flip-flops replaced by SDFH, [llength $unswapped] left"
note "clock gates: $gates, of which $rewired had their test enable moved to scan_en; $idle_ties idle tie cells removed"
foreach entry $unswapped {
    note [format "  not swapped: %s (%s)" {*}$entry]
}
