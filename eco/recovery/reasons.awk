# ============================================================================
# reasons.awk : every unequal point of a level named with its reason
# ============================================================================

/^#/ || NF == 0 {
    next
}

NF < 3 {
    print target ": FAIL, " FILENAME " line " FNR " gives no reason"
    bad = 1
}

$1 == level {
    count++
}

END {
    if (!count) {
        print target ": FAIL, no unequal point of " level " in " FILENAME
    }
    exit bad || !count
}
