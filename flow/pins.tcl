# PINS BY EDGE
# West, below row 4: the packet ports at channel C's mouth, where the transmit
# FIFO and the writer's bus leave, and the flow key and result south of them.
# East, from channel D up to the keep-out: the framer, then clk just below it.
# South, under the west strip: APB, resets and test.
set packet_bottom 900
set west_top 1570
set east_bottom 1510
set east_top 1640
set clock_y 1646
set south_end 490

set packet_pins [get_ports {prx_* ptx_*}]
set flow_key_pins [get_ports {fkey_* fres_*}]
set east_pins [get_ports {tdm_*}]
set south_pins [get_ports {apb_* rst_n presetn pclk scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $packet_pins -region left:$packet_bottom-$west_top
set_io_pin_constraint -pin_names $flow_key_pins -region left:10-$packet_bottom
set_io_pin_constraint -pin_names $east_pins -region right:$east_bottom-$east_top
set_io_pin_constraint -pin_names [get_ports clk] -region right:$clock_y-[expr {$clock_y + 4}]
set_io_pin_constraint -pin_names $south_pins -region bottom:10-$south_end
