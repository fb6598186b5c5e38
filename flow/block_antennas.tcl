# Antenna data of hardened blocks

# Check the block's input pins
# repair_antennas sees the gates behind a hardened block's input only
# through the gate area in its abstract, and places diodes where the rule
# breaks. A block read without that area would leave the nets into it
# unrepaired, so the stage stops instead.
set blocks [instances_of $::env(BLOCK_MASTER)]
if {[llength $blocks] == 0} {
    error "no instance of $::env(BLOCK_MASTER)"
}
set master [[lindex $blocks 0] getMaster]
set inputs 0
set bare {}
foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr inputs
    if {![$mterm hasDefaultAntennaModel]} {
        lappend bare [$mterm getName]
    }
}
if {[llength $bare] > 0} {
    error "$::env(BLOCK_MASTER) has no antenna gate area on [llength $bare] of $inputs inputs,\
        such as [lrange $bare 0 4]"
}
puts "$::env(BLOCK_MASTER) has antenna gate areas on all $inputs inputs"
