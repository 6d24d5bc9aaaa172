Lyonnesse-DEQ interface
=======================

``lyonnesse_deq`` has two clock inputs for its core, two chain ports on their
own link clocks, a front-end input and an equalized output on the core
clock, and AHB-Lite registers on hclk. The data flow and the formats are in
the specification.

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

In release 1.1, ``fe_tuser[5:2]`` of the slot-mark beat carries the slot
number, a running slot count modulo 16 (see the specification, section Chain
recovery). Release 1.0 ignores these bits. The chain beats of release 1.1
carry slot and group numbers in bits that release 1.0 sends as zero, so nodes
of the two releases cannot share a chain.

No port accepts a beat while the logic behind it is in reset. ``fe_tready``
falls with the core reset. ``up_rx_tready`` and ``dn_rx_tready`` fall with
the core reset or with their own link reset. ``up_tx_tvalid`` and
``dn_tx_tvalid`` fall with their own link reset only, because a core reset
lets the link side complete the packet it has started. ``eq_tvalid`` falls
at the first clk_core edge of a core reset.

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
| ahb_hresp     | out | 1     | ERROR for a bad size, an unaligned address |
|               |     |       | or an unmapped word                        |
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
A write to a read-only register gets OKAY and is ignored. Every address from
0x030 (0x034 in release 1.1), and every unaligned address, gets ERROR.

+--------+-------------+------+--------------------------------------------+
| offset | name        | type | fields                                     |
+========+=============+======+============================================+
| 0x000  | ID          | RO   | 0x4C44_5101 (release 1.0), 0x4C44_5111     |
|        |             |      | (release 1.1)                              |
+--------+-------------+------+--------------------------------------------+
| 0x004  | ROLE        | RW   | [1:0] 0 middle, 1 head, 2 tail, 3 single   |
|        |             |      | (reset 0)                                  |
+--------+-------------+------+--------------------------------------------+
| 0x008  | GROUPS      | RW   | [6:0] groups a slot, 1 to 64 (reset 64)    |
+--------+-------------+------+--------------------------------------------+
| 0x00C  | SYMBOLS     | RW   | [3:0] data symbols a slot, 1 to 13         |
|        |             |      | (reset 13)                                 |
+--------+-------------+------+--------------------------------------------+
| 0x010  | NOISE_VAR   | RW   | [31:0] noise variance, units of 2^-22      |
|        |             |      | (reset 0)                                  |
+--------+-------------+------+--------------------------------------------+
| 0x014  | PIVOT_FLOOR | RW   | [31:0] pivot floor, unsigned, as the       |
|        |             |      | solver specification defines it (reset 0)  |
+--------+-------------+------+--------------------------------------------+
| 0x018  | SHIFTS      | RW   | [3:0] FILTER_SHIFT, [11:8] DATA_SHIFT      |
|        |             |      | (reset 10 and 10)                          |
+--------+-------------+------+--------------------------------------------+
| 0x01C  | COMMIT      | RW   | write 1 to [0] to copy the configuration   |
|        |             |      | to the core; [0] reads 1 while a copy is   |
|        |             |      | in flight                                  |
+--------+-------------+------+--------------------------------------------+
| 0x020  | CLK_SWITCH  | RW   | [0] target source (0 slow, 1 fast); a      |
|        |             |      | write is a switch request (reset 0)        |
+--------+-------------+------+--------------------------------------------+
| 0x024  | STATUS      | RO   | see below                                  |
+--------+-------------+------+--------------------------------------------+
| 0x028  | EVENTS      | W1C  | see below; sticky                          |
+--------+-------------+------+--------------------------------------------+
| 0x02C  | SLOTS       | RO   | [15:0] slots completed since core reset    |
+--------+-------------+------+--------------------------------------------+
| 0x030  | WAIT_LIMIT  | RW   | release 1.1: [4:0] n, the wait limit is    |
|        |             |      | 2^n clk_core cycles (reset 21); a written  |
|        |             |      | value under 10 is stored as 10, one over   |
|        |             |      | 24 as 24                                   |
+--------+-------------+------+--------------------------------------------+

The configuration registers (ROLE to SHIFTS, and WAIT_LIMIT in release 1.1) take effect in the core only
through COMMIT. The core takes a committed copy at the next slot boundary,
that is when it is idle, and keeps it through an AHB reset. In release 1.1
the front end takes no slot mark while a committed copy waits for the core,
so the next slot runs with it even when it follows the last one at once. A
COMMIT that reaches the core after the next slot mark has been taken is
used from the slot after. A write to COMMIT while [0] reads 1 is ignored.
After a core reset the registers send the last committed copy again, and
the core takes it when it is idle. COMMIT[0] reads 1 during that reload too.
In release 1.0 a core reset between an AHB reset and the next COMMIT loads
the reset values. In release 1.1 a core reset reloads the last committed
configuration whatever an AHB reset does before, during or after it, and the
front end takes no slot mark until that reload is done. The copy has no
reset, so after power-up it holds undefined values until the first COMMIT,
and the core loads them as its reset ends. Software therefore waits for
COMMIT[0] to read 0 after power-up, commits a configuration, and starts the
front end only once that COMMIT has been taken (integration notes, section
Resets).

A CLK_SWITCH write is answered as the specification describes in its section
"Clock mux and switching".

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

FAST_PRESENT and SLOW_PRESENT read 0 during a core reset and for a few hclk
cycles after it. After power-up, with both clocks running, STATUS settles at
0x3C. The core bits and SLOTS are sampled from the core together through a
handshake and are at most a few hclk cycles old. SLOTS can lag CORE_IDLE by
one sample.

EVENTS
~~~~~~

Each bit is set by its event and cleared by writing 1 to it. CORE_RESET is
set while rst_core_n is asserted and the registers are out of reset, and
stays set for as long as the core reset lasts. An AHB reset alone sets no
event, so after power-up the bit is set only if the core reset outlasts the
AHB reset by a few hclk cycles. The
core's events (bits 2 to 6, and 8 and 9 in release 1.1) cross to hclk by
handshake. An event whose pulse
falls inside a core reset is lost, a link reset that begins during a core
reset included. An event in flight when the AHB reset asserts may be
reported again after it.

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
| 8     | WAIT_LIMIT       | release 1.1: a wait for a neighbour reached    |
|       |                  | the wait limit                                 |
+-------+------------------+------------------------------------------------+
| 9     | GROUP_INCOMPLETE | release 1.1: a Gram group was sent alone, or a |
|       |                  | group was flagged incomplete                   |
+-------+------------------+------------------------------------------------+

Bits 8 and 9 exist in release 1.1 only, where they are core events like bits
2 to 6. In release 1.0 they read 0.

Where requests meet
-------------------

- A write and an event in the same hclk cycle on one EVENTS bit: the event
  wins and the bit stays set.
- A write to a configuration register while a COMMIT copy is in flight: the
  copy takes the value that was held when COMMIT was written.
- A CLK_SWITCH write while SWITCH_BUSY is set, or while the core is in
  reset: the register takes the value, but no request is made, and
  SWITCH_REFUSED is set.
- The front end and the chain ports run independently; the order in which
  their beats are accepted is free, and only the order within each stream
  matters.
