# The output of the first used spare taken off its net, so that the spare
# loads its input signals and drives nothing.
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { net = $2 }

nets && !removed && net !~ /^spare_[0-9]+_tie_[0-9]+_low$/ {
    for (field = 1; field + 3 <= NF; field++) {
        if ($field == "(" && $(field + 1) ~ /^spare_[0-9]+_[0-9]+$/ && ($(field + 2) == "Y" || $(field + 2) == "QN") \
                && $(field + 3) == ")") {
            tuple = "( " $(field + 1) " " $(field + 2) " )"
            start = index($0, " " tuple)
            $0 = substr($0, 1, start - 1) substr($0, start + length(tuple) + 1)
            removed = 1
            print "eco_spare_output_open: " tuple " taken off " net > "/dev/stderr"
            break
        }
    }
}
{ print }
END {
    if (!removed) {
        print "eco_spare_output_open: no used spare output found" > "/dev/stderr"
        exit 1
    }
}
