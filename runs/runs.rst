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

Run 5's worst setup slacks are +35 ps (func_fast), +598 ps (func_slow) and
+3,667 ps (shift). No run has reached clock tree synthesis or routing yet,
so the overflow and DRC columns are empty.
