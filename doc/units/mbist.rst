3.10 Memory BIST
----------------

The memory BIST runs March C- on all nine macros at once through their BIST
ports and keeps one fail bit for each macro. It is started by the core
control unit with the datapath flushed (1.3.5).

3.10.1 Ports
~~~~~~~~~~~~

The ports are listed in the table below. All are in the core clock domain.

==========  =====  ====  ====================================================
Port        Dir    Bits  Function
==========  =====  ====  ====================================================
start       in     1     pulse, begins a run
inject      in     1     compare with the inverse of the background
busy        out    1     a run is in progress
done        out    1     pulse, the run has ended and ``fail`` is final
fail        out    9     T0 T1 TW S0 S1 E0 E1 P0 P1 from bit 0
bist_en     out    1     BIST_EN of every macro
bist_rd_en  out    1     read on every macro (port A on T0 and T1)
bist_wr_en  out    1     write on every macro (port B on T0 and T1)
bist_tw_en  out    1     TW takes part, address below 512
bist_addr   out    10    word address, bits 8:0 on TW
bist_bit    out    1     data background, on every data bit
t0_q ...    in     32    read data from each wrapper's capture register
s0_q, s1_q  in     64    read data of the tap-state banks
==========  =====  ====  ====================================================

On a single-port macro the memory enable is ``bist_rd_en`` or
``bist_wr_en`` and the write enable is ``bist_wr_en``. TW's memory enable is
further gated by ``bist_tw_en``.

3.10.2 Algorithm
~~~~~~~~~~~~~~~~

The march elements are listed in the table below. The data background is
all zeros or all ones on every bit. Each element visits the 1,024 addresses
in the order given, and TW takes part at addresses 0 to 511 only.

=======  =========  ===========  =========================
Element  Order      Operations   Cycles
=======  =========  ===========  =========================
M0       up         w0           1,024
M1       up         r0, w1       2,048
M2       up         r1, w0       2,048
M3       down       r0, w1       2,048
M4       down       r1, w0       2,048
M5       up         r0           1,024
=======  =========  ===========  =========================

One operation is issued a cycle. A read and the write that follows it on
the same address use consecutive cycles, so on T0 and T1 port A and port B
never address one word in the same cycle. Each macro therefore sees 5,120
reads and 5,120 writes, and TW 2,560 of each.

3.10.3 Timing
~~~~~~~~~~~~~

Cycles are counted from the cycle in which ``start`` is high (cycle 0).
``bist_en`` rises in cycle 2, the first operation is in cycle 3 and the last
in cycle 10,242. ``bist_en`` falls in cycle 10,244, so no macro is enabled
in the cycle before or after BIST_EN changes. Read data of an operation in
cycle t is compared in cycle t + 2, when it stands in the wrapper's capture
register. A mismatch on any bit sets the macro's fail bit. ``done`` is high
in cycle 10,245 with ``fail`` final, and ``busy`` is high in cycles 1 to
10,244. ``start`` clears ``fail``. The run leaves every word at 0, so the
release sequence recomputes the twiddle table and unloads the filters.

3.10.4 Injected run
~~~~~~~~~~~~~~~~~~~

Read data is compared with ``check_bit[1] ^ inject``, where
``check_bit[1]`` is the data background of the read, delayed to its compare
cycle. With ``inject`` high every read of a working macro mismatches, so
every fail bit is set and BIST_PASS stays low. The operations, the cycles
and ``done`` are those of a plain run. Core control holds ``inject``
(3.11.3), so it is steady for the whole run.
