proc read_rtl {} {
    set rtl_list flow/rtl.f
    if {[info exists ::env(RTL_LIST)]} {
        set rtl_list $::env(RTL_LIST)
    }
    set handle [open $rtl_list]
    set count 0
    foreach line [split [read $handle] "\n"] {
        set path [string trim [regsub {(#|//).*} $line ""]]
        if {$path ne ""} {
            read_verilog -Irtl $path
            incr count
        }
    }
    close $handle
    if {$count == 0} {
        error "$rtl_list lists no RTL files"
    }
}
