# Cell counts from a synthesis log

/^cells [0-9]/ { print }
/^registers [0-9]/ { print }
/^area [0-9]/ { print }
/^worst slack / { print }

# Count standard cells by threshold voltage
$3 ~ /_ASAP7_75t_(L|R|SL)$/ {
    flavour = $3
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour] += $1
    total += $1
}
$3 ~ /^fakeram/ { macros += $1 }

END {
    printf "macros %d\n", macros
    for (flavour in count) {
        printf "cells_%s %d %.1f%%\n", flavour, count[flavour], 100.0 * count[flavour] / total
    }
}
