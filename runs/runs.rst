Lyonnesse-DEQ runs
==================

One row a run that decided something. Slacks are in ps at SS with the
uncertainties and 5% OCV of the constraints, against ideal clocks up to
placement. Area is the design area (cells and macros) reported by the
placer; utilization is that area over the core.

+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| run | stage reached        | mode        | WNS    | TNS   | hold   | overflow | DRC | area (um2)     | record                   |
+=====+======================+=============+========+=======+========+==========+=====+================+==========================+
| 1   | synthesis            | func_fast   | -105   | -26903| n/a    | n/a      | n/a | 27,332 (cells) | first synthesis          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 2   | placement, 205 x 198 | func_fast   | -11    | n/a   | -31    | n/a      | n/a | 72.9% util.    | first placement          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 3   | placement, 240 x 232 | func_fast   | -133   | -451  | +12    | n/a      | n/a | 29,565, 53%    | placement repair         |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 4   | placement, 240 x 232 | func_fast   | -65    | -68   | +16    | n/a      | n/a | 29,584, 53%    | placement repair         |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 5   | placement, 240 x 232 | func_fast   | 0      | 0     | +15    | n/a      | n/a | 29,619, 53%    | placement repair         |
|     |                      | func_slow   | 0      | 0     | +15    |          |     |                |                          |
|     |                      | shift       | 0      | 0     | +16    |          |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+
| 6   | final (routed), 240  | func_fast   | +33.5  | 0     | +15.1  | 270      | 0   | 29,881, 54%    | first routed pass        |
|     | x 232                | func_slow   | +315   | 0     | +15.1  | tracks   |     |                |                          |
|     |                      | shift       | +3,553 | 0     | +15.1  | at GR    |     |                |                          |
+-----+----------------------+-------------+--------+-------+--------+----------+-----+----------------+--------------------------+

Run 5's worst setup slacks are +35 ps (func_fast), +598 ps (func_slow) and
+3,667 ps (shift). Run 6's slacks are the flow's own, on its extracted
wires: setup at SS, hold the worst of both corners (FF). Its DRC column is the router's own check; the sign-off command's DRC
deck has not run.
