# reset port buffers
# The port buffering leaves rst_n and aresetn alone, since each reaches a reset bypass mux
# that is kept untouched. Each gets its input buffer here, at its pin, ahead of both its loads.
foreach port {rst_n aresetn} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        utl::error FLW 171 "no net at the reset port $port"
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -net $port -buffer_cell sg13g2_buf_2 \
        -buffer_name ${port}_input -net_name ${port}_buffered]]

    # Later timing repair rebuffered the port net and moved the synchronizer's input back onto
    # the pin, so the port net and its buffer are kept as inserted. The buffer takes a number
    # after the name given, so it is held by its database object.
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1

    # at the pin, as the data ports' buffers
    set pin [[[ord::get_db_block] findBTerm $port] getBBox]
    port_place $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}
utl::info FLW 172 "buffered the reset ports rst_n and aresetn"
