Input cells at their pins
=========================

Release 2.0's hand-off check read the ``scan_inputs`` group 4.82 ps below
flat timing at SS, against a tolerance of 5 ps whose terms were derived on
release 1.1. This run read that path on the 2.0 layout and on run 22's, found
the cause in the layout, and rebuilt run 22's layout with the fix (commit
a9607f7).

The path
--------

``scan_in[0]`` enters on M5 at (136.716, 177.12) um on the north edge. Its
first cell was a repair buffer, ``load_slew5733`` (BUFx5), 71 um west of the
pin, behind 62.7 um of M4, 8 um of M6 and 4 um of M5 (1.43 kOhm, 13.3 fF). In
flat timing the port's driver sees that wire as a distributed load:

.. code-block:: text

                           160.00  421.27 ^ input external delay
        1   13.93   94.83   30.04  451.31 ^ scan_in[0] (in)
                   102.41   14.90  466.21 ^ load_slew5733/A (BUFx5_ASAP7_75t_L)

The block's timing view lumps the wire into the pin's capacitance, so the top
reads 38.88 ps at the pin with 84 ps of slew, and the buffer's input slew of
102 ps is lost. The difference grows by about 0.1 ps for each um of bare wire,
and it changes sign at FF, where the top reads hold higher than flat timing,
which is the unsafe side.

The cause: the port buffering in the tree stage skips an input that already
drives a lone buffer or inverter, and the repairs before it (timing-driven
global placement, placement's design repair) had put such cells far from the
pins. On the 2.0 layout 417 of the 721 data inputs started on such a cell,
168 of them more than 50 um from the pin (up to 101 um); run 22's layout had
173. The check compares the worst port of each group, so most of them did not
show: on run 22's layout ``ing_data[450]`` (86 um) read -8.27 ps at SS and
+8.14 ps at FF.

The fix
-------

After the tree is built and before its cells are legalized, each lone buffer
or inverter behind an input that stands more than 10 um from the pin moves to
the pin (353 cells on the 2.1 layout). Moving every cell before the tree grew
skew to 37.1 to 37.3 ps, and moving every cell after the tree, near ones
included, cost 4.7 ps of setup, so neither was kept. The top-level check's
tolerances drop from 5 and 9 ps to 4 ps for setup and 3 ps for hold, which the
2.0 layout and run 22's both fail (``eg_credit`` +3.2 and +3.1 ps at FF), and
doc/handoff.rst gives the new derivation.

==================  ===================  ===================  ====================  ==============  ========
Layout              Inputs with first    ``scan_in[0]`` top   Top minus flat, per   Setup / hold    Skew at
                    cell over 50 um      minus flat, SS       port, SS / FF         at 800 ps       SS
==================  ===================  ===================  ====================  ==============  ========
2.0 release         168                  -4.82 ps             -4.82..+2.21 /        +47.5 / +10.5   33.6 ps
                                                              +0.80..+7.39
2.0 with the fix    0                    +2.00 ps             +1.70..+2.27 /        +50.2 / +9.6    35.1 ps
                                                              +0.81..+1.07
Run 22              173                  -3.91 ps             -8.27..+2.37 /        +44.2 / +10.9   32.6 ps
                                                              +0.75..+8.14
Run 22 with the     0                    +2.06 ps             +1.77..+2.27 /        +55.9 / +10.4   32.6 ps
fix (this run)                                                +0.77..+1.12
==================  ===================  ===================  ====================  ==============  ========

Setup and hold are sign-off's slack check of ``mre_fast``. With the cells at
their pins the flow's setup repair after the tree starts from shorter input
wires, and setup at 800 ps came back above release 2.0's; the worst endpoint
is still the beat gate's enable from ``ing_valid``. Hold at FF is 0.5 ps lower
than run 22's and 0.1 ps lower than release 2.0's. The spare report, the clock
report (266.1 to 298.7 ps, 32.6 ps of skew at SS) and sign-off's electrical
check passed on the rebuilt layout.

What was not checked
--------------------

The per-port readings come from the router's flat session and a top session
in the static timer, outside the project's checks. The whole sign-off of the
rebuilt layout is run 24.
