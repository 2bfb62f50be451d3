# ------------------------------------------------------------------------------
# ir_power_x20.awk : instance power table scaled twenty times
# ------------------------------------------------------------------------------

BEGIN {
    FS = OFS = "\t"
    factor = 20
}

# every column in watts
NR == 1 {
    for (column = 1; column <= NF; column++) {
        if ($column ~ /_w$/) {
            watts[column] = 1
        }
    }
    print
    next
}

{
    for (column in watts) {
        $column *= factor
    }
    print
}
