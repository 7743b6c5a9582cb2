# port buffers at the pins
# Every data input drives one buffer and every data output is driven by one, moved next
# to its pin, so that the port's own net is a few microns long and a timing view of the
# block sees the buffer's pin rather than a long wire. The port nets are dont_touch, so
# that later repair buffers behind the port buffer and never on the port net. Each reset
# port gets its own buffer ahead of its synchronizer and bypass mux (reset_ports.tcl), and
# each clock port a root buffer once the tree is built (post_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left_out {clk aclk rst_n aresetn}

proc port_is_buffer {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc port_signal_iterms {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

source [file join [file dirname [info script]] pin_sites.tcl]

set moved 0
set inserted 0
set farthest 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in $left_out || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 211 "port $port has no net"
    }
    set iterms [port_signal_iterms $net]

    # the port's buffer, inserted where the port has none of its own: a constant output, or
    # an input that the timing-driven placement gave an inverter tree
    if {[llength $iterms] == 1 && [port_is_buffer [[lindex $iterms 0] getInst]]} {
        set buffer [[lindex $iterms 0] getInst]
    } else {
        set name port_buffer_[incr inserted]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name $name -net_name ${name}_net]]
        set net [$bterm getNet]
        set iterms [port_signal_iterms $net]
        if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $buffer} {
            utl::error FLW 212 "port $port has [llength $iterms] pins on its net after buffering"
        }
    }

    set pin [$bterm getBBox]
    set cost [port_place $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set farthest [expr {max($farthest, $cost)}]
    $net setDoNotTouch 1
    incr moved
}
utl::info FLW 214 "$moved port buffers placed at their pins, $inserted of them inserted, the farthest [format %.1f [expr {double($farthest) / $dbu}]] um from its pin"
