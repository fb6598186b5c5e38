# Antenna diodes at hardened blocks

# The block's abstract carries no antenna values, so the router cannot see
# the gates inside it or the drivers behind its outputs. A diode goes beside
# each of its input pins and beside each gate that its outputs drive.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isInputSignal]} {
            set places [list [$pin getAvgXY]]
        } else {
            set places {}
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lappend places [$sink getAvgXY]
                }
            }
        }
        foreach place $places {
            lassign $place found x y
            if {!$found} {
                continue
            }
            set cell [odb::dbInst_create $block $diode "block_antenna_$count"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr count
        }
    }
}
puts "block antenna diodes $count"
global_connect
detailed_placement -max_displacement {1000 800}
