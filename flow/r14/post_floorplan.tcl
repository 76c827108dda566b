source [file join [file dirname [file normalize [info script]]] .. scan_swap.tcl]

# CHANNEL BLOCKAGES
# On G3 the placer filled the open middle of the pulse-row channels with the generators' address
# and tap logic, which sits between the generators south of the row and the port-0 pins north of
# it, and global routing overflowed there. The middle parts are blocked here, so the channels
# carry only wires. The cells at the keep-out's north-west corner took the tracks of the passage
# under the third pulse table, the one way from the delay line's channel to the south band.
create_blockage -soft -region {687.7 1029.0 767.74 1189.0}
create_blockage -soft -region {1450.84 1029.0 1530.88 1189.0}
create_blockage -soft -region {2213.98 1008.3 2314.26 1189.0}
create_blockage -soft -region {2080.0 690.0 2214.0 812.46}
create_blockage -soft -region {2214.0 750.72 2917.78 810.8}
