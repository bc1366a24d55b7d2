# The first input of a used spare put back on its island's first tie net,
# beside the signal that it now carries. Run with the DEF given twice.
BEGIN { spare = "^spare_[0-9]+_[0-9]+$"; tie_net = "^spare_[0-9]+_tie_[0-9]+_low$" }

/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { net = $2 }

# first pass: the used spare's input, and each island's first tie net
FNR == NR {
    if (!nets)
        next
    for (field = 1; field + 3 <= NF; field++) {
        if ($field != "(" || $(field + 3) != ")")
            continue
        inst = $(field + 1)
        pin = $(field + 2)
        if (inst ~ /^spare_[0-9]+_tie_[0-9]+$/ && pin == "L" && net ~ tie_net) {
            island = inst
            sub(/^spare_/, "", island)
            sub(/_tie_.*/, "", island)
            if (!(island in tie))
                tie[island] = net
        } else if (!victim && inst ~ spare && pin != "Y" && pin != "QN" && net !~ tie_net) {
            victim = inst
            victim_pin = pin
            victim_net = net
        }
    }
    next
}

# second pass: move the pin
FNR == 1 {
    if (!victim) {
        print "eco_spare_input_tied: no used spare input found" > "/dev/stderr"
        failed = 1
        exit 1
    }
    island = victim
    sub(/^spare_/, "", island)
    sub(/_[0-9]+$/, "", island)
    if (!(island in tie)) {
        print "eco_spare_input_tied: island " island " has no tie net" > "/dev/stderr"
        failed = 1
        exit 1
    }
    tuple = "( " victim " " victim_pin " )"
    printf "eco_spare_input_tied: %s/%s moved from %s to %s\n", victim, victim_pin, victim_net, tie[island] > "/dev/stderr"
}
nets && net == victim_net && !removed && index($0, " " tuple) {
    $0 = substr($0, 1, index($0, " " tuple) - 1) substr($0, index($0, " " tuple) + length(tuple) + 1)
    removed = 1
}
nets && $1 == "-" && $2 == tie[island] {
    sub(/^ *- [^ ]+/, "& " tuple)
}
{ print }
END {
    if (!failed && !removed) {
        print "eco_spare_input_tied: " tuple " not found on " victim_net > "/dev/stderr"
        exit 1
    }
}
