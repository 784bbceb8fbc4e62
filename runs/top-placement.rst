Top placement
=============

The top was floorplanned with the four partitions (as the abstract of the
placed R1 partition) in a 2 x 2 array with 6 um channels, a 62.6 um south strip
and a 36 um west column holding the page map.  It was placed at 869.5 ps.

Worst paths
-----------

All of the worst endpoints are ``u_page_write_merger.wr_data[*]`` and
``wr_addr``, starting at a gather slot's state register in
``g_head[0].u_gather``.  The send arbiter's grant selects one of four 512-bit
beats, and the select fans out to about 512 mux bits through about 300 ps of
buffers.  WNS is -37.6 ps and TNS -1,076 ps.  Moving each chain's scan pins
under its own partition cut the worst ``scan_out`` path of an upper partition
from -187 to -77 ps.  Fast-corner hold is -6.6 ps on the weight input register,
whose inputs have a minimum delay of 0.

Open
----

The merger's select is within the 5% of the period that placement is allowed
to miss.  Registering the grant a cycle earlier, or repair with SLVT cells
after the clock tree, are the candidate fixes.
