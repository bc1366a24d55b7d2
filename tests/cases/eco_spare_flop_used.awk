# The first spare flop wired in as a register: its D onto the output net of a
# used spare and its clock onto a net of the clock tree, its output left
# open. Run with the DEF given twice.
BEGIN { tie_net = "^spare_[0-9]+_tie_[0-9]+_low$" }

/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { net = $2 }

# first pass: the flop, a signal net and a clock net
FNR == NR {
    if (!nets)
        next
    for (field = 1; field + 3 <= NF; field++) {
        if ($field != "(" || $(field + 3) != ")")
            continue
        inst = $(field + 1)
        pin = $(field + 2)
        if (!flop && net ~ tie_net && pin == "D" && inst ~ /^spare_[0-9]+_[0-9]+$/) {
            flop = inst
            tie = net
        } else if (!data && net !~ tie_net && pin == "Y" && inst ~ /^spare_[0-9]+_[0-9]+$/) {
            data = net
        } else if (!clock && pin == "CLK" && inst !~ /^spare_/ && net !~ tie_net) {
            clock = net
        }
    }
    next
}

# second pass: rewire
FNR == 1 {
    if (!flop || !data || !clock) {
        print "eco_spare_flop_used: no spare flop, used spare output or clock net found" > "/dev/stderr"
        failed = 1
        exit 1
    }
    printf "eco_spare_flop_used: %s D on %s, CLK on %s\n", flop, data, clock > "/dev/stderr"
}
nets && net == tie {
    for (pin = 1; pin <= 2; pin++) {
        tuple = "( " flop " " (pin == 1 ? "D" : "CLK") " )"
        start = index($0, " " tuple)
        if (start) {
            $0 = substr($0, 1, start - 1) substr($0, start + length(tuple) + 1)
            moved++
        }
    }
}
nets && $1 == "-" && $2 == data { sub(/^ *- [^ ]+/, "& ( " flop " D )") }
nets && $1 == "-" && $2 == clock { sub(/^ *- [^ ]+/, "& ( " flop " CLK )") }
{ print }
END {
    if (!failed && moved != 2) {
        print "eco_spare_flop_used: D and CLK of " flop " not both found on " tie > "/dev/stderr"
        exit 1
    }
}
