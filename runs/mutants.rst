Mutants and random gate-level starts
====================================

The first whole sign-off run caught 24 of the 30 mutants of the general draw, against the 26 that the bar needs, and the gate-level run ``test=resets,seed=3`` failed from random and all-ones starts.
The testbench was then widened (commit ecb5f88), and ``signoff run --only bench,mutants,coverage`` gave:

========================= ============== ==============
check                     before         after
========================= ============== ==============
mutants, general draw     24 of 30       26 of 30
mutants, control draw     17 of 20       17 of 20
coverage, lines           75.9%          100% (1437)
coverage, branches        58.5%          100% (621)
========================= ============== ==============

Coverage before counts the generated reciprocal table, which is now excluded with its reason.

What changed in the bench:

- Base addresses, strides and size-map bases are drawn per frame across the 40-bit space, which caught an address bit stuck at 0 in the map address.
- The AXI slave holds every response back for 900 cycles in one frame of ``test=stalls``, so the master must reach 8 outstanding bursts and stop there, which caught the top bit of the outstanding count stuck at 0.
- Trial steps are drawn close together, spread out or small, and ``test=refstep`` writes REFSTEP four times in six rows.
- Every port check is armed only after the first core reset has been applied and released.
  In the failing run the clock started low with every flop at one, so an edge at time 0 moved the AXI outputs before any reset.

Survivors
---------

Three survivors appear to change no output, by the following reasoning, which no proof has checked:

- ``u_pack.open_load`` stuck at 1: the open word is reloaded only with its own value whenever the enable would have been low.
- ``u_haar.tag_mid`` condition inverted: the tag is then taken a cycle earlier, when it still belongs to the same tile.
- ``u_axi.out_load`` stuck at 1: the W payload changes only while ``axi_wvalid`` is low, which the interface allows.

Four survivors are reachable but not reached by any run, and stand as weaknesses of the bench:

- ``u_regs.core_running_last`` with the fabric reset stuck at 1: it needs a frame end to arrive while the synchronized run flag is still high, and no run orders the crossings that way.
- bit 16 of one coefficient lane's high partial product in a trial quantizer: it needs a coefficient of about 820 or more in that lane as the only wide field of its group.
- a carry-save bit of the row-sum adder and a carry bit of the sequential multiplier in the rate controller: each moves a target by less than 2^-8 of a byte, which shows only when a share lies exactly on a cost boundary.
