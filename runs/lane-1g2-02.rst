lane-1g2-02: the lane of the 1.2 GHz grade with the denser grid
===============================================================

``lane-1g2-01`` missed the lane's 1.0% share of the static drop (1.09% on
VDD at sign-off). The trials of ``grid-1g2-01`` proposed M5 straps at 4.8 um
instead of 5.4 um. Built so, the lane's global route left six edges over
``u_bank0`` without a free track: two buses from ``u_bank2`` to its update
logic west of the left column (``rdata_out[63]``, ``wdata_in[2]``) crossed
the bank on M6, the only horizontal layer there, in the same 0.57 um row.
The sign-off of ``lane-1g2-01`` had also read the drop about 8% higher than
the trials' model, which would leave about 0.84% at 4.8 um. With the straps at
4.32 um every edge kept a free track and the trials gave 0.71%, so the grade
takes 4.32 um (13.8% of the M5 track length against 11.8%). A trial at
4.8 um with the straps shifted by 2.4 um also routed, with 14 ps less setup
slack at global route, and was not taken.

Built by ``make layouts-1g2`` at 8 threads with the inputs of commit
``4a0356d``; the engine around it is ``engine-1g2-02``.

=================================== ================ ================
figure                              lane-1g2-01      lane-1g2-02
=================================== ================ ================
M5 strap pitch                      5.4 um           4.32 um
cells (without taps and fill)       31,233           31,447
SLVT share                          2.0%             2.5%
setup after global route (flow)     +18.7 ps         +26.1 ps
edges over the adjusted capacity    0                6, all with free
                                                     tracks
setup, routed (flow)                +22.7 ps         +32.6 ps
hold, routed, fast (flow)           +9.0 ps          +9.1 ps
router violations                   0                0
setup at SS, sign-off               +27.3 ps         +35.6 ps
hold at FF, sign-off                +7.6 ps          +6.7 ps
static drop VDD / VSS, sign-off     1.09% / 0.97%    0.70% / 0.72%
power, sign-off                     94.7 mW          94.5 mW
=================================== ================ ================

The bank loops after the change (``make pwt_lane_1g2.bank-loops``, flow
parasitics, slow corner, ps)::

  loop                     endpoint                                  memory   cells   wires   slack
  u_bank0.u_bank.u_macro   u_bank0.u_bank.u_macro/wdata_in[50]        239.8   473.1     4.0    38.1
  u_bank1.u_bank.u_macro   u_bank1.u_bank.u_macro/wdata_in[4]         239.8   478.3     4.5    32.6
  u_bank2.u_bank.u_macro   u_bank2.u_bank.u_macro/wdata_in[26]        239.8   445.6    12.6    56.3
  u_bank3.u_bank.u_macro   u_bank3.u_bank.u_macro/wdata_in[61]        239.8   460.8     9.0    45.7

At sign-off the worst setup path is now the loop of ``u_bank1``
(``rdata_out[0]`` to ``wdata_in[4]``, +35.6 ps), and the translator's adder
has more in hand. The sign-off record is ``signoff-1g2-01``. Pictures:
``lane-1g2-02-route.png`` and ``lane-1g2-02-place-m6.png``.
