# Island 3 of the partition moved 55.5 um west, onto island 2
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $1 == "-" && $2 ~ /^spare_3_/ {
    for (field = 1; field < NF; field++) {
        if ($field == "(") {
            $(field + 1) -= 55512
            break
        }
    }
}
{ print }
