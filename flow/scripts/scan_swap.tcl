set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 121 "port scan_en drives no net"
}

# scan twins by name: sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1
# The swap is made by odb edits before the power grid, since scan_replace crashes on this
# kit once a grid exists. SCD holds the flop's own Q until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master findMTerm SCE] ne "NULL" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
        utl::error FLW 122 "flop [$inst getName] ($name) has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    set q [$scan_flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_scan_q"]
        $q connect $net
    }
    [$scan_flop findITerm SCD] connect [$q getNet]
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 123 "swapped $swapped flops to scan flops, $kept were scan flops already"
