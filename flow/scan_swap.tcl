# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH keeps
# CLK, D and QN and adds SI and SE; SE goes to scan_en here, SI is stitched
# after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_excluded {inst} {
    set levels [lrange [split [string map {\\ {}} [$inst getName]] .] 0 end-1]
    foreach level $levels {
        foreach pattern $::scan_excluded_levels {
            if {[string match $pattern $level]} {
                return 1
            }
        }
    }
    return 0
}

lassign $scan_cell_map plain_prefix scan_prefix
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match $plain_prefix* $name]} {
        continue
    }
    if {[scan_excluded $inst]} {
        incr kept
        continue
    }
    set scan_name [string map [list $plain_prefix $scan_prefix] $name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin $scan_name for [$inst getName]"
    }
    # The scan twin has more pins, so it replaces the flop under its name
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "SCAN SWAP $swapped flops swapped, $kept synchronizer and catcher flops kept"
