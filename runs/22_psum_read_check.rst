Run 22: the partial-sum read check in the sign-off bench
=========================================================

Date 2026-12-23, RTL unchanged since f74c763. Mutant 14 of sign-off's mutation run reads the partial-sum memory in
a tile's first block, where the data is replaced by zero. It changes nothing at the ports, so the port bench
cannot see it. We wanted the bench itself to check the rule of the interface specification (Computation), so
that sign-off's mutation run catches the mutant as well as our own tests/psum_read.

The earlier check lived in the bench behind ``+define+PSUM_READ_CHECK`` and named ``dut.u_psum_ram``, which
does not exist in sign-off's mutant build: that build flattens the design into one module. The macros keep
their module names in every build, so we wrote the check as a module bound into each ``fakeregfile_128x64``
instance, looking at its read and write enables and addresses. With the module and its ``bind`` in the bench
file, ``signoff run --only design,bench,coverage,mutants`` gave::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/dabih_spe_tb.sv:810 bind fakeregfile_128x64
    PASS  bench        13 of 13 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 39 s
            note: all: set aside by rule, without proof, and redrawn: 1. ...

The mutant was caught (no survivor is listed), but sign-off does not accept a bench that reaches inside the
design. The checker therefore moved to ``tests/psum_read/psum_read_check.sv``, which only tests/psum_read
compiles. The bench keeps the checker's start condition and its report in a small package, which sign-off's
design check accepts. The same four checks then passed, with mutant 14 listed again::

    PASS  mutants      2 of 2 items passed, 52 s
            note: survivor 14 (all): rtl/group_accumulator.sv:91: '~lane_sum_first_block_q' stuck at 1, in the
            logic of gen_group[1].u_group_accumulator.psum_read_enable

tests/psum_read passes its ten runs on the RTL, and its bad-input test, which applies exactly that mutation,
fails every one of the ten runs with "dabih_spe_tb.dut.u_psum_ram.u_psum_g1_h0.u_psum_read_check reads
partial-sum word 0, which no earlier block of the tile wrote".

Sign-off sets aside a mutant whose only effect is a read that no output uses, but that analysis did not settle
mutant 14 on the full design. The mutation bar is met (29 of 30 and 20 of 20), so the survivor does not fail
sign-off. It stays listed as a weakness.
