# Netlist with a damaged scan chain, which the scan shift check must reject

set database $::env(SCAN_DATABASE)
set damage $::env(SCAN_DAMAGE)
read_db $database
set block [ord::get_db_block]

proc chain_flop {chain position} {
    set file [open $::env(SCAN_CHAINS)]
    while {[gets $file line] >= 0} {
        lassign [split $line] line_chain line_position name
        if {$line_chain eq $chain && $line_position eq $position} {
            close $file
            # The database keeps the brackets of a flattened name escaped.
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} {
                error "flop $name of the chain list is not in $::env(SCAN_DATABASE)"
            }
            return $inst
        }
    }
    close $file
    error "no flop at chain $chain position $position"
}

proc scan_input {inst} {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    $pin disconnect
    return $net
}

# Two neighbours of chain 3 change places, or a scan input of chain 5 is left open
switch $damage {
    swap {
        set first [chain_flop 3 100]
        set second [chain_flop 3 101]
        set third [chain_flop 3 102]
        set into_first [scan_input $first]
        set into_second [scan_input $second]
        set into_third [scan_input $third]
        [$second findITerm SI] connect $into_first
        [$first findITerm SI] connect $into_third
        [$third findITerm SI] connect $into_second
    }
    cut {
        scan_input [chain_flop 5 200]
    }
    default {
        error "unknown damage $damage"
    }
}

file mkdir build/checks/damaged
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/checks/damaged/scan_$damage.v
