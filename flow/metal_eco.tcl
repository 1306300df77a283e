source [file join [file dirname [info script]] setup.tcl]

# base
foreach name {PJC_METAL_BASE PJC_METAL_PATCH} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "metal eco: $name names no readable file"
    }
}
read_db $::env(PJC_METAL_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set taken_spares {}
set skipped_spares {}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    return $inst
}

proc mark {net} {
    if {$net ne "NULL" && [$net getName] ni $::changed_nets} {
        lappend ::changed_nets [$net getName]
    }
}

# A signal is named by the pin that drives it (INSTANCE/PIN), by a net that the patch made (=NAME), or is a
# constant (0 or 1), which takes the nearest spare cluster's tie cell.
proc signal_net {signal near} {
    if {[string match =* $signal]} {
        if {[info exists ::alias([string range $signal 1 end])]} {
            return $::alias([string range $signal 1 end])
        }
        set net [$::block findNet [string range $signal 1 end]]
        if {$net eq "NULL"} {
            error "metal eco: no net [string range $signal 1 end] made yet"
        }
        return $net
    }
    if {$signal in {0 1}} {
        set kind [expr {$signal ? "TIEHIx1" : "TIELOx1"}]
        set pin [expr {$signal ? "H" : "L"}]
        set tie [nearest_spare $kind $near 1]
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$tie getName]_net"]
            $tie setDoNotTouch 0
            [$tie findITerm $pin] connect $net
            $tie setDoNotTouch 1
            mark $net
        }
        return $net
    }
    lassign [split $signal /] inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal eco: $signal drives no net"
    }
    return [$iterm getNet]
}

# the nearest spare of a kind that no earlier line took; tie cells serve many
proc nearest_spare {kind near {shared 0} {pattern spare_*}} {
    lassign [centre_of $near] x y
    set best ""
    set best_distance inf
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [[$inst getMaster] getName] ne "${kind}_ASAP7_75t_L"} {
            continue
        }
        # a region's register, inverter, gate and tie-high are no spares
        if {[string match *_region_* $name]} {
            continue
        }
        if {(!$shared && $name in $::taken_spares) || $name in $::skipped_spares} {
            continue
        }
        lassign [centre_of $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal eco: no spare $kind left near [$near getName]"
    }
    if {!$shared} {
        lappend ::taken_spares [$best getName]
        puts [format "metal eco: %-34s %-10s %6.1f um from %s" [$best getName] $kind \
            [expr {$best_distance / double($::dbu)}] [$near getName]]
    }
    return $best
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        mark $old
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    mark $net
    $inst setDoNotTouch $held
}

# gate KIND NET near INSTANCE {PIN SIGNAL ...} ?SPARE?: a spare gate, the nearest or the one named, whose output
# drives the new net NET
# skip_spare SPARE: a spare that no line of the patch takes, such as one whose pins the base's wiring shuts in
proc skip_spare {name} {
    find_inst $name
    lappend ::skipped_spares $name
}

proc gate {kind name near inputs {named ""}} {
    set spare [nearest_spare $kind [find_inst $near] 0 [expr {$named eq "" ? "spare_*" : $named}]]
    set net [odb::dbNet_create $::block $name]
    rewire [$spare findITerm Y] $net
    foreach {pin signal} $inputs {
        rewire [$spare findITerm $pin] [signal_net $signal [find_inst $near]]
    }
}

# flop CLOCK NAME near INSTANCE DATA ENABLE ?SPARE? ?REGION_ENABLE?: a spare flip-flop on CLOCK, the nearest or
# the one named, with its own clock gate's functional enable. Its inverted output keeps its scan chain net, which
# the patch names =NAME. A region gate above it takes REGION_ENABLE where given, else the same enable.
proc flop {clock name near data enable {named ""} {region_enable ""}} {
    set anchor [find_inst $near]
    set pattern [expr {$clock eq "hclk" ? "spare_r*" : "spare_g*"}]
    set spare [nearest_spare SDFHx1 $anchor 0 [expr {$named eq "" ? $pattern : $named}]]
    set gate [find_inst [string map {_flop_ _gate_} [$spare getName]]]
    lappend ::taken_spares [$gate getName]
    rewire [$spare findITerm D] [signal_net $data $anchor]
    rewire [$gate findITerm ENA] [signal_net $enable $anchor]
    set chain [[$spare findITerm QN] getNet]
    if {$chain eq "NULL"} {
        error "metal eco: [$spare getName] is in no scan chain"
    }
    set ::alias($name) $chain

    # A spare gate under a region gate needs its region opened. The region gate takes the used gate's functional
    # enable, or an early superset of it that the patch names, so that the region's clock runs only when the new
    # register loads or its domain is in reset, and scan_en still opens it in shift; the region's tie-high is left
    # for a register that needs a free clock.
    set driver [driver_past_buffers [[$gate findITerm CLK] getNet]]
    if {$driver ne "" && [regexp {^spare_(.+)_region_gate$} [$driver getName] -> region]} {
        set functional [expr {$region_enable eq "" ? [[$gate findITerm ENA] getNet] : [signal_net $region_enable $anchor]}]
        if {[[$driver findITerm ENA] getNet] ne $functional} {
            if {[string match spare_*_region_enable [[[$driver findITerm ENA] getNet] getName]]} {
                rewire [$driver findITerm ENA] $functional
                puts "metal eco: region $region opened on [$functional getName] for [$spare getName]"
            } else {
                error "metal eco: region $region is already open on [[[$driver findITerm ENA] getNet] getName]"
            }
        }
    }
}

# free_region REGION: the region gate's enable on the region's tie-high, for a register that needs a free clock
proc free_region {region} {
    set driver [find_inst spare_${region}_region_gate]
    set tie [find_inst spare_${region}_region_open]
    set opened [[$tie findITerm H] getNet]
    if {$opened eq "NULL"} {
        set opened [odb::dbNet_create $::block spare_${region}_region_opened]
        rewire [$tie findITerm H] $opened
    }
    rewire [$driver findITerm ENA] $opened
    puts "metal eco: region $region opened by its tie-high"
}

# input PIN of INSTANCE onto SIGNAL
proc connect {pin signal} {
    lassign [split $pin /] inst_name pin_name
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal eco: no pin $pin"
    }
    rewire $iterm [signal_net $signal $inst]
}

# PJC_METAL_KEEP=1 keeps the base wiring of the nets that the change touches and records every pin that they
# lose, gain or keep, for hold_wires.py to cut back only the wire to a lost pin
set keep [expr {[info exists ::env(PJC_METAL_KEEP)] && $::env(PJC_METAL_KEEP) eq "1"}]
if {$keep} {
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set base_pins([$net getName]) $pins
    }
}

source $::env(PJC_METAL_PATCH)

# pin shapes in DEF units, one line each: net, state, instance, pin, layer and box
proc pin_shapes {channel net state iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            puts $channel [join [list $net $state [$inst getName] [[$iterm getMTerm] getName] \
                [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
}

if {$keep} {
    # A lost pin now sits on another of the change's nets, so the pins of the changed nets name every pin.
    set pins [open $build/metal_pins.txt w]
    foreach name [lsort $changed_nets] {
        set net [$block findNet $name]
        set before [expr {[info exists base_pins($name)] ? $base_pins($name) : {}}]
        set now {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend now $pin
            pin_shapes $pins $name [expr {$pin in $before ? "kept" : "gained"}] $iterm
        }
        foreach pin $before {
            if {$pin ni $now} {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                pin_shapes $pins $name lost [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            }
        }
    }
    close $pins
} else {
    # The change's nets lose their wires, and everything else is left exactly as it was.
    foreach name $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set record [open $build/metal_nets.txt w]
puts $record [join [lsort $changed_nets] \n]
close $record
puts "metal eco: [llength $taken_spares] spares taken, [llength $changed_nets] nets changed"
write_def $build/metal_patched.def
