# reset port buffers
# The port buffering leaves rst_n and aresetn alone, since each reaches a reset bypass mux
# that is kept untouched. Each gets its input buffer here, ahead of both its loads.
foreach port {rst_n aresetn} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        utl::error FLW 171 "no net at the reset port $port"
    }
    insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_input -net_name ${port}_buffered

    # Later timing repair rebuffered the port net and moved the synchronizer's input back onto
    # the pin, so the port net and its buffer are kept as inserted.
    set_dont_touch [get_nets $port]
    set_dont_touch [get_cells ${port}_input]
}
utl::info FLW 172 "buffered the reset ports rst_n and aresetn"
