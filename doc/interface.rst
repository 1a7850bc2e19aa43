.. ===========================================================================
.. interface.rst
.. Ports, stream encoding, registers and arithmetic of the renderer
.. ===========================================================================

=========================================
Hornero-RRE renderer: interface datasheet
=========================================

1 Overview
==========

The renderer ``hrre_top`` takes one 16-bit beat per cycle from the
rasterizer and returns one 16-bit intensity per interior pixel of each
128 x 128 coverage tile. It has one clock, ``clk``, and one synchronous
active-low reset, ``rst_n``. Every input is registered at the port, so the
outputs depend only on the beats and the reset seen at the ports. There is
no backpressure, and the input is never refused except during reset.

This datasheet describes revision 1.2. Revision 1.1 added a programmable
flare offset to every output intensity (sections 5.1, 6.2 and 7). Release
1.0 has no flare offset and treats target 0x22 as an unknown target, so a
stream that never writes target 0x22 gives the same outputs from both
revisions in every cycle. Revision 1.2 reserves configuration headers whose
bits [7:5] are not all zero (section 5.1). A stream whose headers all have
these bits at zero gives the same outputs from revisions 1.1 and 1.2 in
every cycle.

The sizing parameter ``TAPS`` is 5 in this release. Figures below that depend
on it are given for 5, with the general rule where it matters. The halo is
``H = (TAPS - 1) / 2 = 2``. Derivative 3T sets ``TAPS`` to 3, and section 10
gives the facts that change with it.

2 Ports
=======

2.1 Top level
-------------

The ports of ``hrre_top`` are listed below. All are sampled or driven on the
rising edge of ``clk``.

============  ===  =====  ==============================================
port          dir  width  function
============  ===  =====  ==============================================
clk           in   1      core clock (709 ps) or scan shift clock (5 ns)
rst_n         in   1      synchronous reset, active low
in_valid      in   1      a beat is on ``in_data`` in this cycle
in_data       in   16     coverage pixel or configuration word
in_sot        in   1      start of tile, on the first pixel of a tile
in_eol        in   1      end of line, on the last pixel of each line
out_valid     out  1      an intensity is on ``out_data`` in this cycle
out_data      out  16     intensity, unsigned
out_sot       out  1      first output pixel of a tile
out_eol       out  1      last output pixel of each output line
scan_en       in   1      scan shift enable, low in functional mode
scan_in       in   28     scan chain inputs
scan_out      out  28     scan chain outputs
============  ===  =====  ==============================================

In functional mode ``scan_en`` must be low. ``scan_in`` is then ignored, and
``scan_out`` carries no defined value.

2.2 Tile
--------

The twelve tiles ``g_term[k].u_tile`` (k = 0 to 11) are instances of
``hrre_tile``. Every tile port is a register at the tile's edge, except
``clk``, ``rst_n`` and the scan ports.

=============  ===  =====  ==============================================
port           dir  width  function
=============  ===  =====  ==============================================
clk            in   1      clock
rst_n          in   1      reset, delayed at the top (section 7)
cov_valid      in   1      a coverage pixel is on ``cov_pixel``
cov_pixel      in   8      coverage pixel, unsigned
cov_sot        in   1      first pixel of a tile
cov_eol        in   1      last pixel of a line
cfg_valid      in   1      a coefficient write for this tile
cfg_addr       in   6      coefficient index (section 5.3)
cfg_data       in   10     coefficient value, signed
lb_rd_en       out  1      line-buffer read enable
lb_rd_addr     out  7      line-buffer read word
lb_rd_data     in   112    line-buffer read data
lb_wr_en       out  1      line-buffer write enable
lb_wr_addr     out  7      line-buffer write word
lb_wr_data     out  112    line-buffer write data
term_valid     out  1      a column result is on ``term_i`` and ``term_q``
term_i         out  16     column result, real part, signed
term_q         out  16     column result, imaginary part, signed
scan_en        in   1      scan shift enable
scan_in        in   2      scan chain inputs
scan_out       out  2      scan chain outputs
=============  ===  =====  ==============================================

The top drives ``cov_*`` of every tile with the same values in the same
cycle, and ``cfg_addr`` and ``cfg_data`` alike. Only ``cfg_valid`` is decoded
for each tile.

The top sets ``cov_valid`` only for the pixels of a coverage tile, framed as
in sections 3.2 and 3.3, and the tile numbers them by counting from the pixel
with ``cov_sot``. The tile takes a pixel only in a cycle with ``cov_valid``
and ``rst_n`` both high. The timing of the tile ports is counted from the
cycle t in which a pixel is on ``cov_*``. A read, write or column result of
that pixel in cycle t + d takes place only if ``rst_n`` at the tile is high in
every cycle from t to t + d - 2. A reset at the tile in cycle u thus cancels
all that earlier pixels would still send from cycle u + 2 on. After power-up,
``lb_rd_en``, ``lb_wr_en`` and ``term_valid`` are undefined until the second
cycle after the tile's ``rst_n`` first goes low.

Pixel (y + H, x + H) completes the window of output pixel (y, x). For that
pixel the tile drives C(y, x) on ``term_i`` and ``term_q`` with ``term_valid``
high in cycle t + 9. ``term_valid`` is low in every other cycle, including
all cycles after a reset until the result of the first window completed after
it.

3 Input stream
==============

3.1 Beats
---------

A cycle with ``in_valid`` high carries one beat. A cycle with ``in_valid``
low carries nothing, and ``in_data``, ``in_sot`` and ``in_eol`` are then
ignored. Bit 15 of ``in_data`` tells the two kinds of beat apart.

=============  ==============================================================
in_data[15]    beat
=============  ==============================================================
0              coverage pixel, value in ``in_data[7:0]``, bits 14 to 8 ignored
1              configuration word (section 5)
=============  ==============================================================

``in_sot`` and ``in_eol`` are read only on coverage pixels. On a
configuration word they are ignored.

3.2 Coverage tiles
------------------

A coverage tile is 128 lines of 128 pixels in raster order, 16,384 pixels in
all. Its first pixel carries ``in_sot`` and the last pixel of each line
carries ``in_eol``. Pixel (r, c) is in line r (0 is north) and column c (0 is
west). Beats of a tile need not be consecutive: idle cycles and
configuration words may stand anywhere between its pixels.

The renderer frames tiles by counting pixels. A pixel with ``in_sot`` starts
a tile at (0, 0). Every later pixel takes the next position in raster order,
and the tile ends after pixel (127, 127). ``in_eol`` is not used for framing.

3.3 Malformed streams
---------------------

The outcome of every deviation from section 3.2 is fixed as listed below.
In each case the output is exactly that of the model in section 9, which
follows the same rules.

========================================  ====================================
case                                      outcome
========================================  ====================================
pixel without ``in_sot`` outside a tile   discarded, no effect
``in_sot`` before pixel (127, 127)        the current tile ends at once, and
                                          the pixel starts a new tile at
                                          (0, 0); outputs already completed
                                          stand, and the rest of the old tile
                                          never appears
``in_eol`` missing on a line end          no effect
``in_eol`` on a pixel not at a line end   no effect
``in_sot`` or ``in_eol`` on a             no effect
configuration word
packet cut by ``in_sot``                  see section 5.2
========================================  ====================================

4 Output stream
===============

For every coverage tile, the renderer sends the output pixels whose
``TAPS`` x ``TAPS`` window lies inside the tile. Output pixel (y, x) is named
by its window's centre in tile coordinates, with H <= y, x <= 127 - H, which
gives 124 x 124 pixels at 5 taps. They leave in raster order, one per cycle
of ``out_valid``.

==========  ====================================================
signal      value in a cycle with ``out_valid`` high
==========  ====================================================
out_data    output O of the pixel, its intensity plus the flare offset (section 6.2)
out_sot     1 for pixel (H, H), else 0
out_eol     1 for pixels (y, 127 - H), else 0
==========  ====================================================

In every cycle with ``out_valid`` low, ``out_data``, ``out_sot`` and
``out_eol`` are 0.

The beat that completes output pixel (y, x) is coverage pixel (y + H, x + H).
Output pixel (y, x) is on the output exactly ``LATENCY = 23`` cycles after
that beat was on the input: a beat on ``in_*`` in cycle n gives its output
in cycle n + 23. The latency does not depend on idle cycles, configuration
words or the configuration. A tile cut by an early ``in_sot`` sends the
pixels whose completing beat arrived before the cut.

5 Configuration
===============

5.1 Packets
-----------

A configuration packet is a header word followed by the number of data words
that the header names. Both are beats with ``in_data[15]`` high.

==========  ==============  ==============================================
word        in_data[15:14]  fields
==========  ==============  ==============================================
header      11              target in [13:8], count in [4:0]; [7:5] zero
data        10              payload in [13:0]
==========  ==============  ==============================================

The targets are listed below. Data word i of a packet (i = 0 for the first)
writes item i of the target. Items at i and above the target's size are
discarded, and a packet to an unknown target is consumed and discarded.

================  ===========================  =====  =========================
target [13:8]     bank                          size   item i, payload bits
================  ===========================  =====  =========================
0x00 + k (0-11)   row coefficients of term k    10     tap i/2, I if i even,
                                                       Q if i odd; [9:0] signed
0x10 + k (0-11)   column coefficients, term k   10     as above
0x20              kernel weights                6      group i; [11:0] unsigned
0x21              term-to-group assignment      12     term i; [2:0]
0x22              flare offset F                1      [13:0] unsigned
================  ===========================  =====  =========================

An assignment value of 0 to 5 adds the term into that group, and 6 or 7
disables the term. Payload bits above those listed are ignored. Target
0x22 exists from revision 1.1 on, and a release 1.0 renderer consumes and
discards its packets. The bank
size for coefficients is ``2 * TAPS``.

Packets may be sent between tiles or in the middle of one, and pixels may
stand between the words of a packet. A data word with no open packet is a
stray word and is discarded. A header that arrives while a packet is open
closes it, and the words already written stay written. A header with count
0 writes nothing.

A header whose bits [7:5] are not all zero is reserved for a later packet
format. It closes an open packet as every header does, and opens none, so
its data words are stray words and are discarded whatever its target and
count. Revisions 1.0 and 1.1 ignore bits [7:5] and take such a header as a
valid one.

5.2 When a packet takes effect
------------------------------

Every bank has three copies: shadow, next and active. Data words write the
shadow copy. A coverage pixel with ``in_sot`` copies every shadow to next,
and the new tile is computed with next in every stage. Therefore a packet
takes effect from the first ``in_sot`` that follows its last word in the
stream, and never part way through a tile. Data words written before the
``in_sot`` take effect with it, even if the word immediately before it was
written.

A pixel with ``in_sot`` also closes an open packet. The words written before
it take effect with that tile, as above. The packet's remaining data words
then count as stray words and are discarded.

Shadow copies keep their values across tiles, so a packet changes only the
items that it writes.

5.3 Tile coefficient writes
---------------------------

The top decodes coefficient words into writes on the tile ports, which reach
every tile in the same cycle as the coverage pixels around them.

==========  ================================================
cfg_addr    item
==========  ================================================
[5]         0 for row coefficients, 1 for column coefficients
[4:0]       item i of the packet, 0 to 2 * TAPS - 1
==========  ================================================

6 Arithmetic
============

6.1 Rounding and saturation
---------------------------

Every stage that shifts right by s > 0 rounds to nearest with ties toward
positive infinity: the result is ``(v + 2^(s-1)) >>> s`` with an
arithmetic shift. The result is then saturated to the stage's output width,
signed or unsigned as listed. Sums and products before the shift are exact.

6.2 Stages
----------

The stages and formats are listed below, for one term k and one group g.
``a`` are row coefficients and ``b`` column coefficients, ``t`` runs from 0
to ``TAPS - 1``, and ``p`` are pixels of the current coverage tile.

=========================  ==================================================  =====  ================
stage                      exact value                                         shift  output
=========================  ==================================================  =====  ================
row result R(r, c)         sum over t of a[t] * p(r, c - H + t)                4      14-bit signed
                           (complex a, real p)                                        I and Q
column result C(y, x)      sum over t of b[t] * R(y - H + t, x)                7      16-bit signed
                           (complex product)                                          I and Q
group sum S(g)             sum of C of the terms assigned to g                 0      18-bit signed
                                                                                      I and Q
squared magnitude M(g)     S_I^2 + S_Q^2                                       10     24-bit unsigned
weighted term P(g)         M(g) * w(g)                                         13     20-bit unsigned
intensity I                sum of P(g) over the six groups                     2      16-bit unsigned
output O                   I + F                                               0      16-bit unsigned
=========================  ==================================================  =====  ================

The complex products are ``(b_I R_I - b_Q R_Q)`` for the real part and
``(b_I R_Q + b_Q R_I)`` for the imaginary part. Tap 0 is the westmost pixel
of the row window and the northmost row of the column window.

Coefficients represent values in units of 1/512, weights in units of 1/2048,
and pixels 255 for full coverage. A real kernel of unit gain (row and column
coefficients each summing to 512) over full coverage gives R = 8,160,
C = 32,640 and, with one term in a group of weight 2,048, an intensity of
65,025, so no stage saturates on it.

A group that no term is assigned to has S = 0. Its weight is still applied,
and it adds 0.

The flare offset F is added to the rounded and saturated intensity I, and
the sum saturates, so ``out_data`` is min(I + F, 65,535). Every output pixel
of one coverage tile takes the same F, the one in force for that tile by the
rule of section 5.2. F adds nothing to a cycle without an output pixel, in
which ``out_data`` stays 0.

7 Reset
=======

``rst_n`` is sampled at the port. A reset clears every valid bit, pixel
counter, packet state and configuration copy (shadow, next and active). The
reset values of the configuration are listed below, so a tile after reset
with no packets gives an intensity of 0 for every output pixel.

============================  ============
bank                          reset value
============================  ============
row and column coefficients   0
kernel weights                0
assignment                    7 (disabled)
flare offset                  0
============================  ============

The minimum reset is 4 consecutive cycles of ``rst_n`` low. The top's logic
sees the reset one cycle after the port and the tiles' logic four cycles
after it, through a two-stage pipeline at the top and the tile's own input
register. The input registers of each level take the reset that arrives with
the beat, so a reset of 4 cycles overlaps the two windows and clears the
whole pipeline. Its effect at the ports is exact:

* A beat in cycle n has no effect, neither an output nor a configuration
  write, if ``rst_n`` is low in any cycle from n to n + 21.
* Configuration written by every earlier beat is lost, and every later beat
  sees the reset values above. The pixel counter restarts, so the first tile
  after a reset begins with the next pixel that carries ``in_sot``.
* A beat in the first cycle with ``rst_n`` high is accepted.
* The outputs are 0 in every cycle from the second cycle after ``rst_n`` goes
  low until the first output of a beat that followed the reset.

At power-up the outputs are undefined until the second cycle after the first
reset begins. Line-buffer contents are not cleared. They never reach an
output, because lines 0 to ``TAPS - 2`` of a tile only fill the buffer.

8 Line buffers
==============

Each tile owns two ``fakeregfile_128x64`` macros at the top, behind
``hrre_line_ram``, as ``g_term[k].u_line_ram_lo`` (bits 63 to 0) and
``g_term[k].u_line_ram_hi`` (bits 111 to 64 in its bits 47 to 0). Word x
holds column x of the four previous row results, 28 bits each as
{Q[13:0], I[13:0]}, with row r - 1 in bits [27:0] and row r - 4 in bits
[111:84]. The high macro's bits 63 to 48 are written as 0 and never read, and
the write mask is all ones.

Pixel (r, x + H) completes row result R(r, x), for H <= x <= 127 - H. For
that pixel the tile reads word x, combines it with R(r, x) in the column
pass, and writes back {word[83:0], R(r, x)} to word x, where word is the data
that this read returned. The accesses are listed below, in the cycles of
section 2.2.

=====  ==============  ===================================================
cycle  ports           access
=====  ==============  ===================================================
t + 2  ``lb_rd_*``     ``lb_rd_en`` high, ``lb_rd_addr`` = x
t + 3  ``lb_rd_data``  word x, from the macro's register
t + 6  ``lb_wr_*``     ``lb_wr_en`` high, ``lb_wr_addr`` = x,
                       ``lb_wr_data`` = {word[83:0], R(r, x)}
=====  ==============  ===================================================

These writes are the only ones. Word x is therefore written exactly once for
every line r whose pixel (r, x + H) the tile takes, unless a reset cancels the
write, and words 0 to H - 1 and 128 - H to 127 are never written.
``lb_wr_en`` is low in every other cycle. By the rule of section 2.2 this
covers a reset at the tile from the second cycle after ``rst_n`` goes low,
and every cycle before the tile's first coverage pixel.

Accesses to one word are one line (128 pixels) apart, so a read never meets a
write of its own word in one cycle, and the order of a read and a write to
different words in one cycle is free. The read data of a cycle with
``lb_rd_en`` low is not used.

9 Reference model
=================

``model/hrre_model.py`` implements sections 3 to 7 beat by beat. It takes
the cycle-by-cycle input (``rst_n``, ``in_valid``, ``in_data``, ``in_sot``,
``in_eol``) and gives the outputs of every cycle, which the testbench
compares with the design in every cycle.

10 Derivative 3T
================

Derivative 3T is revision 1.2 with ``TAPS`` = 3, so the halo is ``H = 1``.
Its ports and their names, the modes ``func`` and ``scan_shift``, the clocks
``core_clk`` (709 ps) and ``scan_clk`` (5.0 ns) on ``clk``, and the port
budgets are as released. Sections 2 to 9 apply with ``TAPS`` = 3, and the
facts that change are given below.

10.1 Output stream
------------------

For every coverage tile the derivative sends 126 x 126 output pixels, (y, x)
with 1 <= y, x <= 126, in raster order. ``out_sot`` is 1 for pixel (1, 1)
and ``out_eol`` for pixels (y, 126). The beat that completes output pixel
(y, x) is coverage pixel (y + 1, x + 1), and the pixel is on the output
exactly 23 cycles after that beat, in every kernel grouping.

10.2 Coefficient banks
----------------------

The row and column coefficient banks hold ``2 * TAPS`` = 6 items. Their
targets are listed below. Items 6 and above of a packet to these targets
are discarded, and the other targets are as in section 5.1.

================  ===========================  =====  =========================
target [13:8]     bank                         size   item i, payload bits
================  ===========================  =====  =========================
0x00 + k (0-11)   row coefficients of term k   6      tap i/2, I if i even,
                                                      Q if i odd; [9:0] signed
0x10 + k (0-11)   column coefficients, term k  6      as above
================  ===========================  =====  =========================

The top writes only items 0 to 5 to the tiles, so ``cfg_addr[4:0]`` of
section 5.3 runs from 0 to 5.

10.3 Arithmetic
---------------

Rounding, saturation and every stage after the column result are as in
section 6. The two stages whose sums change are listed below, with ``t``
from 0 to 2.

=====================  ================================================  =====  ==============
stage                  exact value                                       shift  output
=====================  ================================================  =====  ==============
row result R(r, c)     sum over t of a[t] * p(r, c - 1 + t)              4      14-bit signed
                       (complex a, real p)                                      I and Q
column result C(y, x)  sum over t of b[t] * R(y - 1 + t, x)              7      16-bit signed
                       (complex product)                                        I and Q
=====================  ================================================  =====  ==============

A real kernel of unit gain, with three coefficients that sum to 512 in each
pass (for example 171, 170 and 171), gives R = 8,160, C = 32,640 and an
intensity of 65,025 over full coverage, as at 5 taps.

10.4 Tile ports
---------------

The tile ports of section 2.2 keep their names, directions and timing,
except the two line-buffer data ports, which are listed below.

=============  ===  =====  ==============================================
port           dir  width  function
=============  ===  =====  ==============================================
lb_rd_data     in   56     line-buffer read data
lb_wr_data     out  56     line-buffer write data
=============  ===  =====  ==============================================

Pixel (y + 1, x + 1) completes the window of output pixel (y, x), and the
tile drives C(y, x) with ``term_valid`` high in cycle t + 9, as in
section 2.2.

10.5 Line buffers
-----------------

Each tile owns one ``fakeregfile_128x64`` at the top, behind
``hrre_line_ram``, as ``g_term[k].u_line_ram``. Word x holds column x of
the two previous row results, 28 bits each as {Q[13:0], I[13:0]}, with row
r - 1 in bits [27:0] and row r - 2 in bits [55:28]. The macro's bits 63 to
56 are written as 0 and never read, and the write mask is all ones.

Pixel (r, x + 1) completes row result R(r, x), for 1 <= x <= 126. For that
pixel the tile reads word x, combines it with R(r, x) in the column pass,
and writes back {word[27:0], R(r, x)} to word x, where word is the data
that this read returned. The accesses take place in the cycles of
section 8 (the read in t + 2, its data in t + 3 and the write in t + 6),
and words 0 and 127 are never written. Accesses to one word are one line
apart, as in section 8.

Lines 0 and 1 of a tile only fill the buffer, so line-buffer contents from
power-up or from an earlier tile never reach an output.
