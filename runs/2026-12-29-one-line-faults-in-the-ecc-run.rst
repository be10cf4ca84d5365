Three one-line faults and the cases that now catch them
======================================================

Three one-line faults of the RTL of ``e071507`` passed every test of CI. Each is now caught by new cases in ``+test=ecc``, which passes on the RTL. The RTL is not changed. The faults, by the line of ``e071507``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Place
     - Change
   * - F1
     - ``rtl/issue_scheduler.sv`` line 587
     - ``iss_head_wide`` loads ``kind != OP_COMPARE && size == 3'd4`` instead of ``kind == OP_COMPARE && size == 3'd4``, so a 32-byte AtomicCompare issued from its line's head is taken as one of one cycle at I
   * - F2
     - ``rtl/chi_receive_channel.sv`` line 142
     - ``back_from_capture = capture_side || side_held && ...`` instead of ``capture_side && side_held && ...``, so every snoop-data flit of DAT in is also written to the back snoop-data register
   * - F3
     - ``rtl/operation_queue.sv`` line 750
     - ``read_bank`` gives ``2'b10`` instead of ``2'b11`` for a 16-byte or 32-byte AtomicCompare read from the descriptor RAM, so only the upper operand bank is read for it

Method
------

Each fault was applied by hand to a scratch worktree of ``e071507``, and ``signoff run signoff/atomic_engine.toml --only design,bench`` ran the twelve bench runs on it. Sign-off's mutant runs read the RTL without its assertions, so that only the ports can show a fault, so every ``assert ... else $error`` of the RTL in these worktrees was then turned into a branch that is never taken, and F2 was run again that way before the new cases, and all three after them. The RTL without a fault ran with its assertions, with ``--only lock,design,bench``. None of these scratch files is committed.

Before: the testbench of ``e071507``
------------------------------------

With each fault the same three runs pass as without one (``ecc``, ``idle``, ``quarter``), and the nine others fail, so the verdict stays SIGNOFF OPEN on the rows of ``signoff/pending``:

- F1 (assertions on) fails ``workload`` on CompData 0 for 32-byte AtomicCompare from cycle 466, ``ordering`` on requests not answered in 2,000 cycles from cycle 21,077, ``credits`` with 24 late first responses instead of 21, and ``random`` on its watchdog; the others fail as without the fault.
- F2 (assertions off) fails every run that has dirty snoop data: ``workload``, ``bist`` and ``credits`` on STATUS.RX_STOP reading 0 after the receive link has gone to STOP, ``reset_apb``, ``reset_both`` and ``random`` on the mesh stop holding 5 DAT-in credits of 4, and ``reset_core``, ``snoop`` and ``ordering`` on CompData. With the assertions on, six of them stop first on the assertion of ``chi_receive_channel`` that the back register is taken only behind the front one, and ``reset_both`` on the assertion of ``flit_fifo`` against a push into a full buffer.
- F3 (assertions on) fails ``workload``, ``ordering``, ``credits`` and ``random`` on CompData or write-back data of 16-byte and 32-byte AtomicCompare; the others fail as without the fault.

So every effect of the three faults lay in runs that already fail on the first-response bound, the full-load window or the slow-run stream case.

The new cases
-------------

``+test=ecc`` now also runs:

- Dirty snoop data over fills whose eight words all carry an error of one class (data bit, check bit, two bits, three bits beyond position 71): four lines one at a time, the dirty halves in either order long before and long after the fill, then six groups of three lines offered in consecutive cycles with fills after 1 to 4 cycles and snoop answers after 1 to 4, whose operands come 30 cycles after their DBIDResp. No response may carry DERR and the two ECC counters must not move.
- ``spread_group`` of the workload for 16-byte and then 32-byte AtomicCompare: 24 held lines with four queued on each, 47 of whose operands go to the banks.
- Thirteen held lines with four 8-byte operations queued take the 49 pool pairs; eight more held lines each queue four AtomicCompare of 16 or 32 bytes at one place, all matching, whose operands go to the banks. A run of 120 operations on another line takes the stream, and the eight heads get their operands while it runs.

A scratch copy of the RTL with display lines (not committed) counted, in the ``ecc`` run: 8 16-byte and 6 32-byte AtomicCompare with operands in the banks issued from a head, 55 and 57 from the stream; 44 snoop-data flits taken from the capture register in their own cycle and 4 written to the front snoop-data register; the back register was never written.

After: the testbench of this commit
-----------------------------------

On the RTL, ``ecc`` passes (154 lines judged, largest first response 9 cycles, ended at cycle 5,949), and the other eleven runs print the same lines as with the testbench of ``e071507``, apart from file names and run times. The twelve runs took 29.8 s of simulation together, 0.39 s of it in ``ecc`` (0.20 s before). With each fault (assertions off), ``ecc`` fails, the other runs fail as before, and the verdict is SIGNOFF FAIL:

- F1: CompData 0 where the swap value of the compare before was expected, for a 32-byte AtomicCompare, at cycle 5,444.
- F2: the mesh stop holds 5 credits on DAT in at cycle 3,993, in the groups of three lines. In a draft with the four lines one at a time alone, F2 was caught only by the check at the end of the run, STATUS reading 0xA against 0xE once the receive link had gone to STOP.
- F3: write-back word 1 of a line differs at cycle 4,666, in the spread group of 16-byte AtomicCompare.

Weaknesses
----------

- A first version of the snoop-data case offered the dirty lines between spread operations on eight held lines, as in ``+test=snoop``. It made F2 fail on CompData as well, but it also made 3 to 14 first responses later than 10 cycles in ``ecc`` (snoop data and fills waiting at the line-buffer port, and DAT-in credit waits), so it is not in the run. Traffic of that kind remains only in ``+test=snoop``, which fails on the bound.
- No passing run writes the back snoop-data register, so a fault that shows only while both snoop-data registers are taken would still pass CI.
- Any other fault whose effect lies only in the nine failing runs passes CI as these three did, until those runs pass.
