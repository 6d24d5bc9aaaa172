Reference model
===============

The reference model in ``model/`` computes, bit for bit, what every node of a
chain sends and receives in one or more slots. It follows the numeric formats
and stream formats of the specification, and it calls the solver model
(``model/solver.py``) for each group at the tail, so the inverse mantissas
and exponents are those of the solver specification.

What it computes
----------------

For a chain of N nodes we draw a channel for every node, slot and group, the
layer symbols, and the noise, and quantize estimates and samples to Q1.11.
Then, per slot:

- Each node forms its 36 local Gram entries exactly. The chain adds them from
  the head towards the tail with 32-bit saturation at every add.
- The tail's sum goes to the solver with ``NOISE_VAR`` and ``PIVOT_FLOOR``,
  which returns 36 mantissas, the exponent and the pivot-floor flag of the
  group.
- Each node forms ``W = sat12(round(acc >> FILTER_SHIFT))`` from the inverse
  and its own estimates, taking the stored mantissa for ``l <= k`` (the
  diagonal included) and its conjugate for ``l > k``.
- Each node forms its data partials ``sat16(round(acc >> DATA_SHIFT))``, and
  the chain adds them with 16-bit saturation. The tail's sum is the equalized
  output, with the group exponent.

All arithmetic is on 64-bit integers. The accumulators wrap at 32 bits, which
no legal input reaches. The error mark is never set, because the model
covers normal operation only.

The channel is block Rayleigh fading, constant over a group, with an rms
drawn per node and slot between 0.25 and 0.4 of full scale. Layer symbols are
QPSK or 16-QAM at an rms of 0.25 of full scale, so the samples stay below
full scale with a few sigma of margin. The SNR is per receive antenna for a
channel rms of 0.3. ``NOISE_VAR`` is the noise variance over the symbol
power, in units of 2^-22, which is the regularization that makes
``A^-1 H^H y`` the MMSE estimate of the symbols.

The solver returns the inverse of the regularized Gram codes as
``M * 2^(E - 11)``. A weight code is then worth ``2^(E + FILTER_SHIFT)`` and
the equalized value of layer l is ``P[l] * 2^(E + FILTER_SHIFT + DATA_SHIFT - 11)``
of full scale. In a 4-node chain at the default shifts E is near -21, and
a QPSK symbol of amplitude 0.25 comes out near 1,000 codes, well inside the
16-bit partial.

Test vectors
------------

``model/gen_cases.py`` writes every case into ``tests/cases/<case>/``. The
model runs the whole chain, the tail's solver included, and writes only what
the node under test sees at its ports, in order within each stream. Seeds are
fixed, so a run gives the same files again.

Every file is read with ``$readmemh`` and starts with one ``//`` comment line.
``config.hex`` holds one 32-bit word a line:

+------+-------------------------------+------+-------------------------------+
| word | value                         | word | value                         |
+======+===============================+======+===============================+
| 0    | ROLE                          | 8    | beats in ``dn_rx.hex``        |
+------+-------------------------------+------+-------------------------------+
| 1    | GROUPS                        | 9    | beats in ``dn_tx.hex``        |
+------+-------------------------------+------+-------------------------------+
| 2    | SYMBOLS                       | 10   | beats in ``up_tx.hex``        |
+------+-------------------------------+------+-------------------------------+
| 3    | NOISE_VAR                     | 11   | beats in ``eq.hex``           |
+------+-------------------------------+------+-------------------------------+
| 4    | PIVOT_FLOOR                   | 12   | slots                         |
+------+-------------------------------+------+-------------------------------+
| 5    | SHIFTS                        | 13   | clock source (0 slow, 1 fast) |
+------+-------------------------------+------+-------------------------------+
| 6    | beats in ``fe.hex``           | 14   | expected PIVOT_FLOOR event    |
+------+-------------------------------+------+-------------------------------+
| 7    | beats in ``up_rx.hex``        |      |                               |
+------+-------------------------------+------+-------------------------------+

The stream files hold one beat a line, with ``tlast`` in the top hex digit,
then ``tuser``, then ``tdata``. ``up_rx.hex`` and ``dn_rx.hex`` are sent into
the node, and ``dn_tx.hex``, ``up_tx.hex`` and ``eq.hex`` are what it must
send. A stream with no beats holds one line of zeros and a count of 0.

+-----------------------------------+--------+--------------+-------------+
| file                              | digits | tuser bits   | tdata bits  |
+===================================+========+==============+=============+
| ``fe.hex``                        | 27     | [103:96]     | [95:0]      |
+-----------------------------------+--------+--------------+-------------+
| ``up_rx``, ``dn_rx``, ``dn_tx``,  | 35     | [135:128]    | [127:0]     |
| ``up_tx``                         |        |              |             |
+-----------------------------------+--------+--------------+-------------+
| ``eq.hex``                        | 19     | [71:64]      | [63:0]      |
+-----------------------------------+--------+--------------+-------------+

Each slot adds its beats in the order of the slot: the pilot's estimate beats
and the data symbols on ``fe``, Gram groups and then data tones on the
downstream streams, inverse groups on the upstream streams. The inverse
exponent is repeated on every beat of an inverse group. The expected
PIVOT_FLOOR event is the OR of the solver's flag over all groups and slots,
and is set only when the node under test is the tail or a single node,
because the flag belongs to the node that solves.

.. code-block:: sh

   python3 model/gen_cases.py              # every case
   python3 model/gen_cases.py head single  # some cases

+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| case            | node        | groups | symbols | slots | clock | shifts | notes      |
+=================+=============+========+=========+=======+=======+========+============+
| workload_middle | 2 of 4      | 4      | 2       | 1     | fast  | 10/10  | QPSK       |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| workload_tail   | 4 of 4      | 4      | 2       | 1     | fast  | 10/10  | 16-QAM     |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| slow_stream     | 2 of 4      | 4      | 2       | 1     | slow  | 10/10  | QPSK       |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| head            | 1 of 3      | 2      | 1       | 1     | fast  | 10/10  | QPSK       |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| single          | 1 of 1      | 2      | 1       | 1     | fast  | 5/10   | QPSK       |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| deep_lead       | 2 of 3      | 27     | 1       | 1     | slow  | 10/10  | QPSK       |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| singular        | 1 of 1      | 1      | 1       | 1     | fast  | 0/10   | zero noise |
|                 |             |        |         |       |       |        | variance,  |
|                 |             |        |         |       |       |        | pivot      |
|                 |             |        |         |       |       |        | floor hit  |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| two_slots       | 2 of 3      | 2      | 1       | 2     | fast  | 10/10  | 16-QAM     |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| tail_groups     | 3 of 3      | 24     | 1       | 1     | fast  | 10/10  | QPSK,      |
|                 |             |        |         |       |       |        | 30 dB      |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+
| tail_rounding   | 2 of 2      | 1      | 1       | 1     | fast  | 10/10  | QPSK,      |
|                 |             |        |         |       |       |        | inverse    |
|                 |             |        |         |       |       |        | next to a  |
|                 |             |        |         |       |       |        | rounding   |
|                 |             |        |         |       |       |        | boundary   |
+-----------------+-------------+--------+---------+-------+-------+--------+------------+

A single node carries 8 layers on 4 antennas, so half the eigenvalues of its
regularized Gram matrix are the noise variance alone. The inverse's exponent
is set by those, and the weights come out about 32 times smaller than in a
chain. The single case therefore uses a filter shift of 5. In the singular
case only the pivot floor bounds the inverse, so it uses a shift of 0, which
also covers the unrounded path.

The model's own checks are in ``tests/model/`` and run with
``python3 -m pytest tests/model``. They compare the Gram entries and the
filter with numpy, check rounding, saturation and stream framing at the
corners, and compare a 4-node chain against float64 MMSE. For the case
files they check the line widths and counts, recompute the outputs of three
cases from their input files alone with plain integer arithmetic, and
regenerate every case to confirm that the committed files are current.

Release 1.1 chain model
-----------------------

``model/chain_events.py`` runs every node of a chain at packet level under the
rules of the specification's section Chain recovery: slot and group numbers,
the tail's resume count, groups sent alone with the error mark, the
incomplete flag, and the wait limit. It takes a list of disturbances in the
first slot of a case: a Gram packet cut at beat k of a group on the node's
``up_rx``, an inverse packet cut on its ``dn_rx`` (each sent again once,
twice, or not at all; a cut at beat 0 loses the whole packet on the link, with
no abort beat), and a core reset of the upstream or downstream
neighbour in the Gram step, the solve, the inverse return or the data step.
After an upstream reset, the upstream stream holds what its transmit FIFO held,
abort beats for a started packet, and then that node's next slot. The model
tracks, for every Gram sum, which nodes' local groups it holds, so a sum that
holds one twice or misses one is found.

``python3 model/gen_cases.py`` writes the release 1.0 cases in release 1.0
formats and the eleven release 1.1 cases below in release 1.1 formats.
``--release 1.1`` writes every case in release 1.1 formats, the slot number
of the first slot being 14, which the release 1.1 sources take. A release
1.1 case adds ``events.hex``, one disturbance a line, and words 15 to 28 to
``config.hex`` (release, first slot number, disturbances, WAIT_LIMIT to
program, expected and open EVENTS bits, beats of the first slot in each
stream, and the groups whose tones are compared in ``tlast`` and ``tuser``
only). ``model/gen_cases.py`` gives the encoding.

+--------------------+----------+----------------------------------------------+------------------------------------+
| case               | node     | disturbances in slot 0                       | marked or flagged in slot 0        |
+====================+==========+==============================================+====================================+
| cut_tail           | 4 of 4   | Gram cuts at beats 1, 9 and 17, sent again   | group 3 and its tones              |
|                    |          | (group 1 twice); group 3 cut at beat 6, not  |                                    |
|                    |          | sent again                                   |                                    |
+--------------------+----------+----------------------------------------------+------------------------------------+
| cut_middle         | 2 of 4   | as cut_tail                                  | group 3 sent alone, its inverse    |
|                    |          |                                              | and tones                          |
+--------------------+----------+----------------------------------------------+------------------------------------+
| cut_head_inverse   | 1 of 3   | inverse cuts at beats 1, 4 (twice) and 8,    | group 2's tones                    |
|                    |          | sent again; group 2 cut at beat 6, not sent  |                                    |
|                    |          | again                                        |                                    |
+--------------------+----------+----------------------------------------------+------------------------------------+
| cut_middle_inverse | 2 of 4   | inverse cuts at beats 1, 4 (twice) and 8,    | nothing                            |
|                    |          | sent again                                   |                                    |
+--------------------+----------+----------------------------------------------+------------------------------------+
| lost_middle_inverse| 2 of 4   | inverses of groups 0 and 2 lost whole, so    | groups 0 and 2 and their tones     |
|                    |          | groups 1 and 3 come next; nothing sent again |                                    |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_gram         | 3 of 4   | upstream core reset after group 1 beat 9     | groups 1 and 2 and every tone      |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_solve        | 3 of 4   | upstream core reset after the Gram step      | every tone                         |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_return       | 3 of 4   | upstream core reset after inverse group 1    | every tone                         |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_tail_gram    | 4 of 4   | upstream core reset after group 1 beat 17    | group 2 and every tone             |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_downstream   | 2 of 4   | downstream core reset after inverse group 1  | groups 2 and 3 (at the wait limit) |
|                    |          |                                              | and their tones                    |
+--------------------+----------+----------------------------------------------+------------------------------------+
| reset_data         | 3 of 4   | upstream core reset during tone 60           | tone 60's beat 1 and every later   |
|                    |          |                                              | tone                               |
+--------------------+----------+----------------------------------------------+------------------------------------+

The reset cases run two slots, numbered 15 and 0, and the second slot must be
exact and unmarked. The cut cases run one slot, numbered 14. Where a flagged
group's inverse never arrived, its filter is formed from whatever the Gram
bank holds, which the specification does not define, so those tones are
compared in ``tlast`` and ``tuser`` only.

The model's checks add, for release 1.1: every Gram cut on beats 1 to 17 and
every inverse cut on beats 1 to 8 at the tail, a middle node and the head,
sent again, gives exactly the undisturbed sums, inverses, filters and outputs;
in the ten reset and cut cases, in ``lost_middle_inverse`` and in 38 further
reset points, every unmarked beat equals the
undisturbed run, no local group enters a sum twice, every unflagged group has
the undisturbed inverse and filter, and the second slot equals the
undisturbed run; and the undisturbed release 1.1 chain equals the release 1.0
model at every position. Each of these checks was seen to fail on a wrong
variant of the model (a tail that adds stored beats again, a cut inverse
taken whole, tones sent alone without the mark, groups kept alone without a
flag, missing inverses counted as arrived, a marked second slot).

Accuracy
--------

``model/accuracy.py`` runs 300 groups (48 tones each, one data symbol) for
each row and compares the equalized output with a float64 MMSE computed from
the same quantized estimates, samples and noise variance, with a pivot floor
of 4096 (2^-10 of full scale squared). The error is the
power of the difference over the power of the float output. The EVM columns
compare both outputs with the transmitted symbols. The saturation columns
give the share of weights clamped to 12 bits and of data partials clamped to
16 bits, at the rounding and at the chain adds.

.. code-block:: sh

   python3 model/accuracy.py

+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+
| nodes | SNR dB | symbols | shifts | error dB | float EVM dB | fixed EVM dB | W sat % | P sat % | floor slots |
+=======+========+=========+========+==========+==============+==============+=========+=========+=============+
| 4     | 10     | QPSK    | 10/10  | -50.4    | -11.0        | -11.0        | 0.000   | 0.000   | 0           |
+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+
| 4     | 20     | QPSK    | 10/10  | -48.7    | -20.4        | -20.4        | 0.000   | 0.000   | 0           |
+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+
| 4     | 30     | 16QAM   | 10/10  | -48.4    | -30.3        | -30.2        | 0.000   | 0.000   | 0           |
+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+
| 16    | 20     | QPSK    | 10/10  | -45.4    | -29.2        | -29.0        | 0.081   | 0.000   | 0           |
+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+
| 1     | 20     | QPSK    | 5/10   | -22.1    | -2.9         | -2.9         | 0.000   | 0.000   | 0           |
+-------+--------+---------+--------+----------+--------------+--------------+---------+---------+-------------+

In a chain the fixed-point error stays 45 dB or more below the float output,
far under the channel's own noise at every SNR, and the EVM moves by 0.2 dB
at most. At 16 nodes a few weights saturate: the chain sum makes the inverse
nearly diagonal, so a weight is close to the diagonal mantissa times the
estimate and clamps when a component of a node's estimate passes about two
thirds of full scale. The
single node loses much more, because the 12-bit mantissas under one exponent
resolve the signal subspace of the inverse with only a few bits. No pivot hit
the floor in any row.
