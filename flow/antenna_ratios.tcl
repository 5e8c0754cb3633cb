# Ledsham-DMAP antenna ratios of every pin, one share of the signal nets
# Prints check_antennas -verbose for each signal net whose index modulo ANTENNA_PARTS is ANTENNA_PART,
# then a closing line that the caller looks for.

read_db $::env(ANTENNA_ODB)
set parts $::env(ANTENNA_PARTS)
set part $::env(ANTENNA_PART)
set index 0
set checked 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    if {$index % $parts == $part} {
        check_antennas -net [$net getName] -verbose
        incr checked
    }
    incr index
}
puts "Antenna ratios: $checked nets checked in part $part of $parts"
