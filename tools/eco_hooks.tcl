# ROUTER OUTPUT
# The Total row of the incremental global route's last congestion table: {max_h max_v total}, or {} where
# the output has no such row.
proc eco_route_overflow {text} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text]
    if {![llength $totals]} {
        return {}
    }
    return [lrange $totals end-2 end]
}

# The words of a detailed route's error that stopped on pins without access (DRT-1231), among them the
# instance pins and nets it names, or {} for any other error.
proc eco_unreachable_pin_words {message} {
    if {![string match "*DRT-1231*" $message]} {
        return {}
    }
    return [regexp -all -inline {[^\s',:;()]+} $message]
}
