# =============================================================================
# synchronizers.tcl : flops of the two-stage synchronizers
# =============================================================================

# A synchronizer's second stage drives the wrapper's output, and synthesis
# names it after the net it drives in the parent (u_regs.request_sync), so
# only the first stage keeps the wrapper's name. The second stage is
# therefore found as the flop that the first stage drives through
# combinational cells, its reset gate among them. Each first stage must
# reach exactly one flop.
proc flop_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
    }
    return ""
}

proc stages_after {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {Q QN}} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set flop [flop_of $load]
            if {$flop ne ""} {
                lappend found $flop
                continue
            }
            set master [[$load getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                error "synchronizers: [$inst getName] drives [[$load getInst] getName], not a flop's D input"
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Returns a dict of flop name to reason for both stages of every wrapper
proc synchronizer_flops {block} {
    set flops [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(.*u_(reset_)?sync_[a-z_]+)\.stage1\$} $name -> wrapper reset]} {
            continue
        }
        if {$reset ne ""} {
            set reason "reset synchronizer stage, bypassed in test mode"
        } else {
            set reason "synchronizer stage, samples the other clock domain"
        }
        set second [stages_after $inst]
        if {[llength $second] != 1} {
            error "synchronizers: first stage $name drives [llength $second] flops, expected 1"
        }
        dict set flops $name $reason
        dict set flops [[lindex $second 0] getName] $reason
    }
    if {![dict size $flops]} {
        error "synchronizers: no first stage found"
    }
    return $flops
}
