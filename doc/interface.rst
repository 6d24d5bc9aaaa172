Lyonnesse-DEQ interface
=======================

This document specifies what is seen at the ports and registers of
``lyonnesse_deq``. The data flow and the formats are in the specification.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

+----------------+-----+----------------------------------------------------+
| port           | dir | description                                        |
+================+=====+====================================================+
| clk_fast       | in  | core PLL, 1.0 GHz                                  |
+----------------+-----+----------------------------------------------------+
| clk_slow       | in  | sample-rate PLL, 491.52 MHz                        |
+----------------+-----+----------------------------------------------------+
| clk_up         | in  | head-side link clock, 390.625 MHz                  |
+----------------+-----+----------------------------------------------------+
| clk_dn         | in  | tail-side link clock, 390.625 MHz                  |
+----------------+-----+----------------------------------------------------+
| hclk           | in  | AHB clock, 250 MHz                                 |
+----------------+-----+----------------------------------------------------+
| clk_core_out   | out | forwarded core clock, for ``fe_`` and ``eq_``      |
+----------------+-----+----------------------------------------------------+
| rst_core_n     | in  | core reset, active low                             |
+----------------+-----+----------------------------------------------------+
| rst_up_n       | in  | head-side link reset, active low                   |
+----------------+-----+----------------------------------------------------+
| rst_dn_n       | in  | tail-side link reset, active low                   |
+----------------+-----+----------------------------------------------------+
| rst_ahb_n      | in  | AHB reset, active low, released on an hclk edge    |
+----------------+-----+----------------------------------------------------+

Streams
~~~~~~~

Every stream is AXI4-Stream. A beat moves when ``tvalid`` and ``tready`` are
both high at a rising edge of the stream's clock. The block never lowers
``tvalid`` or changes ``tdata``, ``tuser`` or ``tlast`` of an offered beat
before it moves, and it expects the same of its neighbours.

+------------------------------+-----+--------+------------+----------------------+
| port                         | dir | width  | clock      | notes                |
+==============================+=====+========+============+======================+
| fe_tdata, fe_tuser,          | in  | 96, 8, | clk_core   | front-end input      |
| fe_tlast, fe_tvalid          |     | 1, 1   |            |                      |
+------------------------------+-----+--------+------------+----------------------+
| fe_tready                    | out | 1      | clk_core   |                      |
+------------------------------+-----+--------+------------+----------------------+
| eq_tdata, eq_tuser, eq_tlast,| out | 64, 8, | clk_core   | equalized output     |
| eq_tvalid                    |     | 1, 1   |            |                      |
+------------------------------+-----+--------+------------+----------------------+
| eq_tready                    | in  | 1      | clk_core   |                      |
+------------------------------+-----+--------+------------+----------------------+
| up_rx_tdata, _tuser, _tlast, | in  | 128, 8,| clk_up     | from the upstream    |
| _tvalid                      |     | 1, 1   |            | node                 |
+------------------------------+-----+--------+------------+----------------------+
| up_rx_tready                 | out | 1      | clk_up     |                      |
+------------------------------+-----+--------+------------+----------------------+
| up_tx_tdata, _tuser, _tlast, | out | 128, 8,| clk_up     | inverse, to the      |
| _tvalid                      |     | 1, 1   |            | upstream node        |
+------------------------------+-----+--------+------------+----------------------+
| up_tx_tready                 | in  | 1      | clk_up     |                      |
+------------------------------+-----+--------+------------+----------------------+
| dn_tx_tdata, _tuser, _tlast, | out | 128, 8,| clk_dn     | Gram and data sums,  |
| _tvalid                      |     | 1, 1   |            | downstream           |
+------------------------------+-----+--------+------------+----------------------+
| dn_tx_tready                 | in  | 1      | clk_dn     |                      |
+------------------------------+-----+--------+------------+----------------------+
| dn_rx_tdata, _tuser, _tlast, | in  | 128, 8,| clk_dn     | inverse, from the    |
| _tvalid                      |     | 1, 1   |            | downstream node      |
+------------------------------+-----+--------+------------+----------------------+
| dn_rx_tready                 | out | 1      | clk_dn     |                      |
+------------------------------+-----+--------+------------+----------------------+

The ``fe_`` and ``eq_`` ports are timed against ``clk_core_out``.

AHB-Lite
~~~~~~~~

+---------------+-----+-------+--------------------------------------------+
| port          | dir | width | notes                                      |
+===============+=====+=======+============================================+
| ahb_hsel      | in  | 1     |                                            |
+---------------+-----+-------+--------------------------------------------+
| ahb_haddr     | in  | 12    | byte address, word aligned                 |
+---------------+-----+-------+--------------------------------------------+
| ahb_htrans    | in  | 2     | IDLE and BUSY are ignored                  |
+---------------+-----+-------+--------------------------------------------+
| ahb_hwrite    | in  | 1     |                                            |
+---------------+-----+-------+--------------------------------------------+
| ahb_hsize     | in  | 3     | only 32-bit accesses; others get ERROR     |
+---------------+-----+-------+--------------------------------------------+
| ahb_hburst    | in  | 3     | ignored; bursts are taken beat by beat     |
+---------------+-----+-------+--------------------------------------------+
| ahb_hprot     | in  | 4     | ignored                                    |
+---------------+-----+-------+--------------------------------------------+
| ahb_hwdata    | in  | 32    |                                            |
+---------------+-----+-------+--------------------------------------------+
| ahb_hready    | in  | 1     |                                            |
+---------------+-----+-------+--------------------------------------------+
| ahb_hreadyout | out | 1     | low only in the first cycle of an ERROR    |
+---------------+-----+-------+--------------------------------------------+
| ahb_hresp     | out | 1     | ERROR for a bad size or an unmapped word   |
+---------------+-----+-------+--------------------------------------------+
| ahb_hrdata    | out | 32    |                                            |
+---------------+-----+-------+--------------------------------------------+

The slave has no wait states for OKAY responses. An ERROR response takes the
usual two cycles.

Test
~~~~

+-----------+-----+-------+----------------------------------------------+
| port      | dir | width | notes                                        |
+===========+=====+=======+==============================================+
| scan_en   | in  | 1     | shift enable; opens every clock gate         |
+-----------+-----+-------+----------------------------------------------+
| test_mode | in  | 1     | forces the clock mux to clk_slow             |
+-----------+-----+-------+----------------------------------------------+
| scan_in   | in  | 16    | chain inputs                                 |
+-----------+-----+-------+----------------------------------------------+
| scan_out  | out | 16    | chain outputs; low in the RTL, stitched in   |
|           |     |       | the layout                                   |
+-----------+-----+-------+----------------------------------------------+

Registers
---------

All registers are 32 bits, on hclk. Unused bits read 0 and ignore writes.
Reserved addresses up to 0x0FC give ERROR; so do addresses from 0x100.

+--------+-------------+------+--------------------------------------------+
| offset | name        | type | fields                                     |
+========+=============+======+============================================+
| 0x000  | ID          | RO   | 0x4C44_5101                                |
+--------+-------------+------+--------------------------------------------+
| 0x004  | ROLE        | RW   | [1:0] 0 middle, 1 head, 2 tail, 3 single   |
+--------+-------------+------+--------------------------------------------+
| 0x008  | GROUPS      | RW   | [6:0] groups a slot, 1 to 64 (reset 64)    |
+--------+-------------+------+--------------------------------------------+
| 0x00C  | SYMBOLS     | RW   | [3:0] data symbols a slot, 1 to 13         |
|        |             |      | (reset 13)                                 |
+--------+-------------+------+--------------------------------------------+
| 0x010  | NOISE_VAR   | RW   | [31:0] noise variance, units of 2^-22      |
+--------+-------------+------+--------------------------------------------+
| 0x014  | PIVOT_FLOOR | RW   | [31:0] pivot floor, as the solver          |
|        |             |      | specification defines it                   |
+--------+-------------+------+--------------------------------------------+
| 0x018  | SHIFTS      | RW   | [3:0] FILTER_SHIFT, [11:8] DATA_SHIFT      |
|        |             |      | (reset 10 and 10)                          |
+--------+-------------+------+--------------------------------------------+
| 0x01C  | COMMIT      | RW   | write 1 to [0]: copy the configuration to  |
|        |             |      | the core; [0] reads 1 until the copy is    |
|        |             |      | taken                                      |
+--------+-------------+------+--------------------------------------------+
| 0x020  | CLK_SWITCH  | RW   | [0] target source (0 slow, 1 fast); a      |
|        |             |      | write is a switch request                  |
+--------+-------------+------+--------------------------------------------+
| 0x024  | STATUS      | RO   | see below                                  |
+--------+-------------+------+--------------------------------------------+
| 0x028  | EVENTS      | W1C  | see below; sticky                          |
+--------+-------------+------+--------------------------------------------+
| 0x02C  | SLOTS       | RO   | [15:0] slots completed since core reset    |
+--------+-------------+------+--------------------------------------------+

The configuration registers (ROLE to SHIFTS) take effect in the core only
through COMMIT. The core takes a committed copy at the next slot boundary,
that is when it is idle, and keeps it through an AHB reset. A write to
COMMIT while [0] reads 1 is ignored.

STATUS
~~~~~~

+-------+------------------+------------------------------------------------+
| bit   | name             | meaning                                        |
+=======+==================+================================================+
| 0     | CLK_SOURCE       | accepted clk_core source (0 slow, 1 fast)      |
+-------+------------------+------------------------------------------------+
| 1     | SWITCH_BUSY      | a switch request is in progress                |
+-------+------------------+------------------------------------------------+
| 2     | FAST_PRESENT     | clk_fast is running                            |
+-------+------------------+------------------------------------------------+
| 3     | SLOW_PRESENT     | clk_slow is running                            |
+-------+------------------+------------------------------------------------+
| 4     | CORE_IDLE        | the core is between slots                      |
+-------+------------------+------------------------------------------------+
| 5     | FE_RESYNC        | the front end is discarding beats until the    |
|       |                  | slot mark                                      |
+-------+------------------+------------------------------------------------+
| 7:6   | PHASE            | 0 idle, 1 pilot, 2 filter, 3 data              |
+-------+------------------+------------------------------------------------+

STATUS is sampled from the core through a handshake and is at most a few
hclk cycles old.

EVENTS
~~~~~~

Each bit is set by its event and cleared by writing 1 to it.

+-------+------------------+------------------------------------------------+
| bit   | name             | event                                          |
+=======+==================+================================================+
| 0     | SWITCH_REFUSED   | a switch request was refused                   |
+-------+------------------+------------------------------------------------+
| 1     | SWITCH_DONE      | a switch completed                             |
+-------+------------------+------------------------------------------------+
| 2     | PIVOT_FLOOR      | the solver clamped a pivot                     |
+-------+------------------+------------------------------------------------+
| 3     | TONE_MISSING     | a tone was sent with the error mark            |
+-------+------------------+------------------------------------------------+
| 4     | FRAMING          | a received chain beat or a front-end           |
|       |                  | ``fe_tlast`` broke the framing                 |
+-------+------------------+------------------------------------------------+
| 5     | LINK_RESET_UP    | rst_up_n was asserted                          |
+-------+------------------+------------------------------------------------+
| 6     | LINK_RESET_DN    | rst_dn_n was asserted                          |
+-------+------------------+------------------------------------------------+
| 7     | CORE_RESET       | rst_core_n was asserted                        |
+-------+------------------+------------------------------------------------+

Where requests meet
-------------------

- A write and an event in the same hclk cycle on one EVENTS bit: the event
  wins and the bit stays set.
- A write to a configuration register while a COMMIT copy is in flight: the
  copy takes the value that was held when COMMIT was written.
- A CLK_SWITCH write while SWITCH_BUSY is set: the register takes the value,
  but no request is made, and SWITCH_REFUSED is set.
- The front end and the chain ports run independently; the order in which
  their beats are accepted is free, and only the order within each stream
  matters.
