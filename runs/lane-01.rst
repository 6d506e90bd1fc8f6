lane-01: first placement of the lane
====================================

The first complete lane netlist (two translators) had 31,125 cells after
synthesis, 7,126 of them registers, against a plan of about 22,500. The
floorplan sized the lane to 190.512 x 126.900 um at 46.1% starting
utilization, and placement reached a worst slack of +42.3 ps with no failing
endpoint.

============================ ===========
figure                       lane-01
============================ ===========
cells after synthesis        31,125
cells placed (without taps)  32,976
utilization                  47.2%
SLVT share                   10.6%
worst slack / total          +42.3 / 0
============================ ===========

The floorplan check then reported one of the four chains broken after 1,171
of its 1,782 flops. The chain was whole: repair had put a clock inverter
(``CKINVDCx16``) on the scan wire from ``u_translate.g_second.u_translator1.shift_2[3]``,
and the check followed only buffers and plain inverters. It now follows
clock inverters too, and finds four chains of 1,781 and 1,782 flops.

The RTL changed in the next hour, so later runs start from other netlists.
