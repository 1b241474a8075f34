.. ----------------------------------------------------------------
.. class-search-1.rst
.. Run record: value ranges of the lane's class sums
.. ----------------------------------------------------------------

=========================================================
Run class-search-1: value ranges of the lane's class sums
=========================================================

Some mutants in the lane's class-sum logic survive every bench run
because they change only values that the class sums never take. Run
signoff-2 argued this from an exhaustive search over the class inputs.
That search is now committed as scripts/class_search.py, and this record
gives its run on the RTL of commit 3e97a7b:

::

   python3 scripts/class_search.py

It takes about 2 s and prints one line per claim, PASS or FAIL, then
``CLASS SEARCH PASS`` or ``CLASS SEARCH FAIL`` with a non-zero exit. An
input that cannot be read or evaluated is a FAIL.

1 Method
========

The search reads K, Ws and the lane window from the RTL package, and the
pair rule, the reach and the class-sum widths from the class-sum module.
The pair counts per class are compared with the specification, section
3.1. Every decision byte (256 per window position) is decoded as in the
specification, section 2.1, and the triplets are formed as in section 3.2.

For each class-1 pair every decision at the pair's own positions is
enumerated. A position t apart from a and b multiplies every reachable
D, so those pairs are searched as the set of D values times all 256
decisions at t. Divisibility then holds for the sum because it holds for
each term. The range of a class-1 sum is bounded by the sum of each
pair's own range, which is sound but not tight.

At K = 4 every class-3 pair is an axis pair (d, 0) or (0, d), so each
term holds the centre decision and one other. With the centre fixed, the
other 34 positions add their parts independently, and the extreme of the
sum is the sum of the extremes of the parts. Taken over all 256 centre
decisions, this gives the exact range over all 256^35 decisions. The
same enumeration checks that each sum equals x(0) energy_x + y(0) cross
on the x side (and the matching form on the y side), which is the split
that the class-sum module makes, and gives the range of the energies.

2 Results
=========

Every claim passed. The output was:

::

   inputs: K = 4, Ws = 9, lane window 49 symbols, offsets -24 to +24, |m n| <= 4
   PASS pair set as the specification's table: pairs per class {0: 4, 1: 20, 2: 36, 3: 68}, the specification {0: 4, 1: 20, 2: 36, 3: 68}, 128 of 128 in all, every position inside the lane window: True
   PASS class 1 sums are multiples of four: 20 pairs, 235,274,240 decision combinations at their own positions, every triplet component modulo 4 in [0], so every S/2 + 8 is even
   PASS class 1 negative clamp compare is never true: the shifted sum has 9 bits (half sum 13), Ws = 9, so no operand of the compare lies below -256
   PASS class 1 rounded sums inside the stored range: bound over every pair's own range: rounded sums in -67 to 68, stored range -256 to 255
   PASS class 3 sums split into energy and cross terms: 68 pairs on 34 positions, 65,536 cases, 0 differ from x(0) energy_x + y(0) cross
   PASS class 3 rounded sums above the mutated negative clamp: 1.94e+84 decision combinations, exact: x_I -229 to 230, x_Q -229 to 230, y_I -229 to 230, y_Q -229 to 230; clamp -256, mutated -240
   PASS class 3 energy rows below 4096: half-scale energy x 102 to 918, y 102 to 918, triple at most 2754, so bit 12 of a row is 0
   CLASS SEARCH PASS: 7 claims

The following table matches each surviving mutant of the last draw to
the claim that answers it.

.. table:: Survivors and the claims that answer them

   =======  ======  ===================================================  ==========================================
   Level    Number  Mutant                                               Answer
   =======  ======  ===================================================  ==========================================
   lane     11      a rounding carry of class 1 stuck at 1               class-1 sums are multiples of four
   lane     19      class-3 negative clamp constant at -240              class-3 rounded sums reach -229 at least
   lane     25      bit 12 of a class-3 energy row stuck at 0            energy rows stay at or below 2,754
   slice    0       bit 3 of a class-1 shifted sum stuck at 0, on the    the compare is false for every 9-bit
                    copy that feeds the negative clamp compare only      operand, so the mutant changes nothing
   lane     92, 98  mark pipe holds its previous stage through reset     not covered (section 3)
            107
   slice    107     as lane 92                                           not covered (section 3)
   lane     104     store read-valid held by a stuck link_valid          not covered (section 3)
   =======  ======  ===================================================  ==========================================

For mutant 11, the half sum S/2 + 8 is even, so a carry of +1 added to it
never changes the shift by four. For mutant 19 the clamps differ only for
a rounded sum from -256 to -241, and class 3 reaches -229 at the least.
Record signoff-2 says "above -229", but -229 is reached, so the margin to
the mutated clamp is 11.

The slice's survivor 0 is a different fault from "bit 3 of a class-1
stored sum stuck at 0" as it has been described. The mutant cuts bit 3
of one read of ``shifted[0]`` in lane 1, and that read feeds only the
compare with -256. A 9-bit signed value is never below -256, with or
without the cut bit, so no test can catch it. The mutant check left it as
a survivor because its proof ended undecided on the whole slice (the
proof log is empty). A SAT proof of the compare alone, with and without
the cut, found no input that makes it true. A real stuck-at-0 on bit 3
of the class-1 x_I stored sum is caught by every bench run, as the
planted fault tests/faults/tb_class1_stored_bit3.patch shows (every run
ends in BENCH FAIL, the gradient run with 104 errors).

3 What the search does not show
===============================

The search proves value ranges of the class sums as the specification
defines them. That the RTL computes the same values is shown by the
bench, which compares every LLR with the model, and not by the search.
That a mutant confined to those ranges leaves every port unchanged is
reasoning on the mutated logic, as in the paragraphs above, not a proof
on the netlist.

Divisibility by four holds for every triplet of any pair, whatever its
class, since every level is odd. A change of the pair set therefore
cannot break that claim, and the planted fault below widens the lane
window instead.

The search does not cover the survivors outside the class sums. The
mark-pipe mutants (lane 92, 98 and 107, slice 107) change the ports only
after a reset shorter than the 16-cycle minimum of the specification,
section 5.3. The store mutant (lane 104) needs two decision words to one
lane within four cycles, which the dispatcher never launches
(specification, section 5.2). Both rest on the reasoning of record
signoff-2 alone.

4 Planted fault
===============

tests/faults/class_search_wide_window.patch sets the lane window to 51
symbols. Class 3 then gains four axis pairs at offset 25, and the search
fails:

::

   FAIL pair set as the specification's table: pairs per class {0: 4, 1: 20, 2: 36, 3: 72}, the specification {0: 4, 1: 20, 2: 36, 3: 68}, 132 of 128 in all, every position inside the lane window: True
   FAIL class 3 rounded sums above the mutated negative clamp: 1.27e+89 decision combinations, exact: x_I -243 to 243, x_Q -243 to 243, y_I -243 to 243, y_Q -243 to 243; clamp -256, mutated -240
   CLASS SEARCH FAIL: 2 of 7 claims

5 Mutant checks
===============

The bench is unchanged, since no test can catch the slice's survivor 0
and the fault as it was described is already caught. The function
checks ``signoff run signoff/LEVEL.toml --only bench,mutants -j 4`` on
commit 3e97a7b passed at every level with the scores below, which are
those of the previous runs.

.. table:: Mutants caught, all and in control logic

   ==========  ===========  ===========  ===========
   Level       All          Control      Bench items
   ==========  ===========  ===========  ===========
   nlc_lane    27 of 30     16 of 20     14 of 14
   nlc_window  30 of 30     20 of 20     14 of 14
   nlc_slice   29 of 30     19 of 20     14 of 14
   ==========  ===========  ===========  ===========
