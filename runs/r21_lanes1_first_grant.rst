r21: the one-lane bench's first-grant check after a core reset
===============================================================

The derivative's bench (commit ``39dab93``) now checks the first grant after
every core reset by the rule of *Vieques-IOMMU interface*, section "Request
channel". It keeps ``req_valid`` of the two edges before ``req_ready`` first
rises, gives slot 0 the turn two cycles before, moves it by the round-robin
rule and fails unless ``req_ready`` grants that slot. The check it replaces
expected slot 0 after ``req_valid`` 00 or 01 followed by 11, where the rule
gives slot 1, and took either slot after 10.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - one-lane bench, all 12 runs of ``runs.txt``
     - release 1.5
     - 12 passed; ``+test=grant``: first grants after core reset 7 (2 to
       slot 1)
   * - ``+test=grant``
     - ``grant_q`` reset to slot 1
     - failed, 5 errors
   * - ``+test=grant``
     - ``grant_q`` held while the core is not ready
     - failed, 2 errors
   * - sign-off ``lock,design,bench,coverage,mutants`` (4 jobs)
     - release 1.5
     - all passed; lines 99.5%, branches 99.1%, mutants 29 of 30 and 15 of
       20, as in run r19
   * - sign-off ``gatesim`` (4 jobs, 899 s)
     - synthesised and final netlists
     - 24 of 24 passed

::

  cycle 6444: first grant after core reset is req_ready 10 with req_valid 11 then 11 before it, expected slot 0
  cycle 66: first grant after core reset is req_ready 10 with req_valid 00 then 00 before it, expected slot 0

The grant test sets up only three of the nine ``req_valid`` cases in the two
cycles before ``req_ready`` rises (00, 10 and 11 in both), and both faults
were caught through those. Which cases the other runs' core resets meet was
not recorded. A table token in those cycles would fail the check, since the
ports do not tell it from a cycle still held by the reset; no run failed so.
