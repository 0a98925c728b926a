RTL freeze
==========

The RTL of commit 9a0233a is frozen for the first full pass of the flow. It is the RTL of runs
``place-8``, ``cts-4`` and ``route-1``. Its last change put the round-robin pointers of
``elig_arb`` on the free clock behind a hold multiplexer selected by the class pick, since their
clock gates' enables failed after every clock tree (``cts-1`` to ``cts-3``).

Checks on this RTL, each a run of ``signoff run signoff/mcs.toml --only ...``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench (ten runs)
     - pass; grant rate 100, copy charges 800 per 100 cycles, head update to grant 6 cycles
   * - coverage
     - pass; 99.5% of lines, 98.1% of branches
   * - mutants
     - pass; 26 of 30, and 14 of 20 in control logic
   * - goals
     - pass
   * - size
     - pass; 144,794 cells with buffers and ties aside, 155,766 in all

The die outline that 52% starting utilization gives on this RTL is in ``doc/plan.rst``
(Floorplan): 312.984 x 157.680 um, 49,351.3 um2.

From this commit on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Freeze of the hierarchy
-----------------------

The RTL of commit ce17f12 is frozen for the two-level build. Its changes since 9a0233a each name
their reason in the commit message:

- the update lane is hardened (HR-3): it keeps no bank number, takes no parameter and has the
  ``spare_in`` input, tied low at the top
- a class's round is held while any lane owes it a refresh 16 or more rounds late (HR-4)
- a fanout-class token counter takes its refill and a debit in one update (HR-5)
- the head-state arrays are written from registers one edge after the head-valid flag is set, each
  unicast array with its own half-select register, after the top's placement showed one register
  driving 192 mask pins through a chain of slew buffers

``make ci`` ran ``signoff run signoff/mcs.toml --only lock,design,bench,coverage,mutants`` on this
RTL (the bench of commit 4c3535a):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench (twelve runs)
     - pass; grant rate 100, copy charges 800 per 100 cycles, head update to grant 6 cycles
   * - coverage
     - pass
   * - mutants
     - pass

The die is 313.362 x 157.680 um (49,411 um2), the outline that the specification fixes from the
first freeze on.
