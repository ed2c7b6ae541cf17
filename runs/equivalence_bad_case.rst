Equivalence bad case
====================

The equivalence step proves the final netlist equal to the RTL, and its
bad case changes one gate in a copy of that netlist, which the proof must
reject. In release 1.0 the case ``read_data_or`` made the AND2 that passes
``u_regs.read_data[21]`` into the register port's held read data an OR2.
Its proof found the difference once in 137 s, and three times ended with
no answer when the search had used up its share of the 900 s budget, the
last time in the fresh-clone release run (761 s). The checker reported
that the designs differ from some power-up state but that it found no
difference after a reset, which it had guessed as ``rst_n`` alone because
the job named none. The step failed as it should, but not on a difference
found.

Cause
-----

The change does show after reset. The data input of ``rdata_out[21]``
becomes the held bit or ``finish`` or ``read_data[21]``, so every
completed access sets the bit and nothing clears it, where the RTL loads
the core's read data at each acknowledge. The first read after reset of a
word with bit 21 clear shows the difference on ``rp_rdata`` in the cycle
in which ``rp_ack`` rises. A simulation of release 1.0's final netlist
from a random start state, with both resets, a write of ``REF_FREQ``
(0x0020_0000) and reads of ``BLOCK_ID`` and ``REF_FREQ``, gives at the
``BLOCK_ID`` acknowledge:

.. list-table::
   :header-rows: 1

   * - Design
     - ``rp_ack``
     - ``rp_rdata``
   * - RTL
     - 1
     - 0x504E_4301
   * - Final netlist
     - 1
     - 0x504E_4301
   * - Final netlist with ``read_data_or``
     - 1
     - 0x506E_4301

Neither ``rdata_out`` nor ``read_data`` has a reset. Without a reset in
the job, the proof lets both designs start in any state, and the checker
did not treat a difference from such a state as decided.

Fix
---

The proof now starts from a reset of both domains, ``rst_n`` and
``reg_rst_n`` low for two cycles. Both are asserted asynchronously, so the
proof counts no clock tick under reset. With this reset ``read_data_or``
was decided in three runs out of three, at ``rp_rdata[21]`` after 269 s to
276 s. A trial with the reset held for four cycles ended with no answer at
900 s, though, and the budget is wall time, which a loaded machine
shortens.

The bad case is therefore ``finish_or``, which makes the AND3 that forms
the port's ``finish`` an OR3. It drives ``ack_out``, which has a reset, so
``rp_ack`` rises one cycle after a request is taken, before the core
acknowledges it. The cases target passes a case only when its proof ends
with a difference found, and fails with its own message when the proof
ends with no answer or does not run.

.. list-table::
   :header-rows: 1

   * - Proof, 4 threads
     - Before
     - After
   * - Final netlist
     - equal, 47 s
     - equal, 46 s to 55 s, three runs
   * - Placed netlist
     - equal
     - equal, 57 s
   * - ``read_data_or``
     - difference at ``rp_rdata[21]`` in 137 s once, no answer three times
     - difference at ``rp_rdata[21]`` in 269 s to 276 s, three runs
   * - ``finish_or``
     -
     - difference at ``rp_ack`` in 23 s to 31 s, three runs

The times are the checker's own wall times. The reference netlist and the
copy of the netlist add about a second. The placed netlist was proved with
the same script, outside its make target, which writes into the flow
folder. ``make signoff`` was not run as a whole.
