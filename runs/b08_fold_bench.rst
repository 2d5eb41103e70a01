.. ----------------------------------------------------------------------------
.. b08_fold_bench.rst
.. Testbench, model and faults of revision 3
.. ----------------------------------------------------------------------------

================================================
b08 Testbench, Model and Faults of Revision 3
================================================

1. Cause
========

Revision 3 carries release 1.5's change in the top's RTL itself (commit
b13ee80). The capture register forms x_q as the bitwise complement of
adc_q, and ID reads 0x524F4303. Release 1.5 kept the matching testbench
and model changes as patches (eco/bench_flight.patch and
eco/model_flight.patch), which make applied to copies under build/eco,
and its planted faults in a sign-off configuration of their own. This run
folds the patches into tb/, model/ and tests/model, and moves the faults
to signoff/caerleon_roc.toml.

The folded files take the patches as they stand, with two differences.
The expected ID is 0x524F4303, and the vector files are written again by
the generator at their base paths in tests/cases, where the testbench and
the model tests read them. No run, phase, seed or check of the patched
testbench was dropped or changed. No comment of the folded files names
the ECO or a release, so none was reworded.

2. Files
========

The folded files are listed in the following table.

.. list-table:: Folded files
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - tb/caerleon_roc_tb.sv, tb/roc_ref_pkg.sv, tb/roc_tb_pkg.sv
     - eco/bench_flight.patch, with ID_VALUE 0x524F4303 and the vector
       files of tests/cases
   * - model/roc/front.py, model/roc/__init__.py, tests/model/test_cic.py,
       tests/model/test_capture.py
     - eco/model_flight.patch as it stands
   * - model/gen_vectors.py, tests/model/test_vectors.py
     - Unchanged. The patch changed only the generator's banner and the
       folder that the tests read, both to the ECO's copies
   * - tests/cases/vectors_basic_records.hex,
       tests/cases/vectors_basic_samples.hex
     - Written again by ``make vectors``. The coefficient file is
       unchanged. All three equal release 1.5's files in tests/cases/eco
       but for their banner line

3. Difference from Release 1.4 with the Patches
===============================================

The folded files were compared with release 1.4's files (commit d8f173c)
with the patches of commit b13ee80 applied, in a scratch folder of the
build, by the following commands from the project's root::

    S=build/fold/b2
    rm -rf $S && mkdir -p $S
    for f in tb/caerleon_roc_tb.sv tb/roc_ref_pkg.sv tb/roc_tb_pkg.sv model/roc/front.py model/roc/__init__.py \
             model/gen_vectors.py tests/model/test_cic.py tests/model/test_vectors.py; do
        mkdir -p $S/$(dirname $f) && git show d8f173c:$f > $S/$f
    done
    git show b13ee80:eco/bench_flight.patch | patch -d $S -p1 --quiet
    git show b13ee80:eco/model_flight.patch | patch -d $S -p1 --quiet
    for f in tb/caerleon_roc_tb.sv tb/roc_ref_pkg.sv tb/roc_tb_pkg.sv; do
        diff -u --label patched/$f --label $f $S/$f $f
    done > build/fold/b2_bench.diff
    for f in model/roc/front.py model/roc/__init__.py model/gen_vectors.py tests/model/test_cic.py \
             tests/model/test_vectors.py tests/model/test_capture.py; do
        diff -u --label patched/$f --label $f $S/$f $f
    done > build/fold/b2_model.diff

The testbench's difference, build/fold/b2_bench.diff, holds the ID line
and the three lines that name a vector file, and nothing else::

    --- patched/tb/caerleon_roc_tb.sv
    +++ tb/caerleon_roc_tb.sv
    @@ -68,7 +68,7 @@
         localparam int RESTART_MAX  = 'h1C;
         localparam int START_EPOCH  = 'h20;
     
    -    localparam bit [31:0] ID_VALUE = 32'h524F4302;
    +    localparam bit [31:0] ID_VALUE = 32'h524F4303;
     
         localparam int ST_READY    = 0;
         localparam int ST_ACTIVE   = 1;
    @@ -4158,8 +4158,8 @@
             steps = '{32'h0040_0000, 32'h0020_0000, 32'h0100_0000, 32'h0008_0000};
             foreach (vec_records[k])
                 vec_records[k] = 32'hDEAD_0BAD;
    -        $readmemh("tests/cases/eco/vectors_basic_coef.hex", vec_coef);
    -        $readmemh("tests/cases/eco/vectors_basic_records.hex", vec_records);
    +        $readmemh("tests/cases/vectors_basic_coef.hex", vec_coef);
    +        $readmemh("tests/cases/vectors_basic_records.hex", vec_records);
             stim_mode = 1;
             junk_zero = 1'b1;
             bring_up();
    @@ -4224,7 +4224,7 @@
             if (!$value$plusargs("samples=%d", samples))
                 samples = LONG_RUN;
             watchdog_ns = 2.0e6 + 1.5 * SAMPLE_NS * samples;
    -        $readmemh("tests/cases/eco/vectors_basic_coef.hex", vec_coef);
    +        $readmemh("tests/cases/vectors_basic_coef.hex", vec_coef);
             stim_mode = 1;
             junk_zero = 1'b1;
     

The model's difference, build/fold/b2_model.diff, holds the generator's
banner and the tests' folder with the banner they expect, all of which
name where the vector files are written. front.py, __init__.py,
test_cic.py and test_capture.py are equal to the patched files::

    --- patched/model/gen_vectors.py
    +++ model/gen_vectors.py
    @@ -121,11 +121,10 @@
     
         out = Path(args.out)
         out.mkdir(parents=True, exist_ok=True)
    -    command = (f"python3 build/eco/model/gen_vectors.py --direct-lags "
    -               f"{args.direct_lags} --out {args.out}")
    -    banner = (f"Generated by make vectors-eco (model/gen_vectors.py of release "
    -              f"1.5) with DIRECT_LAGS = {args.direct_lags}, do not edit: "
    -              f"{command}")
    +    command = (f"python3 model/gen_vectors.py --direct-lags {args.direct_lags}"
    +               f" --out {args.out}")
    +    banner = (f"Generated by model/gen_vectors.py with DIRECT_LAGS = "
    +              f"{args.direct_lags}, do not edit: {command}")
     
         decimated = cic(adc_samples(10 * SAMPLES_DUMPED))
         rings = [coefficient_ring(slot) for slot in range(SLOTS)]
    --- patched/tests/model/test_vectors.py
    +++ tests/model/test_vectors.py
    @@ -11,7 +11,7 @@
     import pytest
     
     ROOT = Path(__file__).resolve().parents[2]
    -CASES = ROOT / "tests" / "cases" / "eco"
    +CASES = ROOT / "tests" / "cases"
     FILES = {
         "vectors_basic_coef.hex": (384, 16),
         "vectors_basic_samples.hex": (200, 4),
    @@ -48,8 +48,8 @@
     @pytest.mark.parametrize("name", sorted(FILES) + [RECORD_FILE])
     def test_file_shape(name):
         first, lines = read(CASES / name)
    -    assert first.startswith("// Generated by make vectors-eco")
    -    assert "gen_vectors.py --direct-lags" in first
    +    assert first.startswith("// Generated by model/gen_vectors.py")
    +    assert "python3 model/gen_vectors.py --direct-lags" in first
         if name == RECORD_FILE:
             count, digits = 4 * 4 * (1 + committed_lags() + 128), 8
         else:

4. Planted Faults
=================

Every fault and survivor answer of the ECO configuration now stands in
signoff/caerleon_roc.toml, with its patch in tests/cases against the
folded RTL and with a/ and b/ prefixes. The 17 faults that both
configurations held keep their base copies. Each still applies to the
folded RTL without offset or fuzz, and none touches a file that commit
b13ee80 changed, so each plants the same fault as before. The ECO's
copies and tests/cases/eco were removed.

Release 1.5's fault "ID bit 0 left at 1" gives the correct ID of revision
3, so it was replaced by two faults that leave the revision at 0x02 and at
0x01. The three faults that make the revision change in the wrong place
now start from revision 0x01 and invert bit 1, the one bit between 0x01
and 0x03. The faults moved from the ECO configuration are listed in the
following table, with the first failing line of the named run from the
sign-off's fault check.

.. list-table:: Faults moved from the ECO configuration
   :header-rows: 1
   :widths: 28 28 14 30

   * - Patch
     - Release 1.5 patch
     - Run
     - First failing line
   * - fault_q_sign_bit0
     - fault_eco_adc_q_bit0
     - test=vectors
     - slot 0 run 0 record 0 (header 40020000): interval 0 word 1 is
       004bfff9, model 0049fffc
   * - fault_id_revision_02
     - fault_eco_id_bit0, replaced
     - test=regs
     - first core release: ID reads 524f4302 after 1 reads with
       apb_slverr, expected 524f4303
   * - fault_id_revision_01
     - new
     - test=regs
     - first core release: ID reads 524f4301 after 1 reads with
       apb_slverr, expected 524f4303
   * - fault_id_error_answer
     - fault_eco_id_error_answer
     - test=resets
     - rst_core_n at offset 0 cycles: ID read answered with apb_slverr
       returned 00000002
   * - fault_id_select_epoch_len
     - fault_eco_id_select_epoch_len
     - test=regs
     - first core release: EPOCH_LEN right after ID: register 004 reads
       001f4002, expected 001f4000
   * - fault_id_select_any_block
     - fault_eco_id_select_any_block
     - test=regs
     - reset value: register 100 reads 00000002, expected 00000000
   * - fault_id_write_stores
     - fault_eco_id_write_stores
     - test=regs
     - SCRATCH after writes to ID: register 020 reads ffffffff, expected
       00000000
   * - mutant_top95_position
     - the same name
     - test=regs
     - test mode restart: slot 0 sent 133 words after a run stopped before
       its first sample
   * - mutant_seed2_top2_direct_flag
     - the same name
     - test=allclose
     - slot 1 run 4 record 20 (header c0175001): interval 0 saturated bit
       1, expected 0

Both revision faults fail all twelve runs, since every run reads ID after
its first reset. fault_q_sign_bit0 also fails all twelve.

5. Runs
=======

The runs are listed in the following table, each on the working tree over
commit b13ee80 with five threads at most.

.. list-table:: Runs
   :header-rows: 1
   :widths: 62 38

   * - Command
     - Result
   * - ``make vectors`` and ``make model-test``
     - 237 passed, the check that the committed vector files are current
       among them. With release 1.4's samples file in place it failed
   * - ``signoff run signoff/caerleon_roc.toml --only lock,design,bench
       -j 5 --out build/signoff/fold_bench``
     - lock, design and bench pass, the twelve runs in 34.7 s of
       simulation
   * - ``signoff run signoff/caerleon_roc.toml --only faults -j 5 --out
       build/signoff/fold_faults``
     - 26 of 26 faults caught
   * - ``make check-slot-bench``
     - both seeds pass on the folded packages
   * - ``make long-test`` and ``make long-test-bad``
     - pass in 405 s, and each of the three planted faults caught with
       its own line, the cubic fault at slot 3, record 42

The sign-off printed these lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        19 of 19 items passed, 81 s
    SIGNOFF PARTIAL caerleon_roc (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS  faults       26 of 26 items passed, 807 s
    SIGNOFF PARTIAL caerleon_roc (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, record

6. Not Done
===========

- The make targets of the ECO configuration (eco-sources, vectors-eco,
  model-test-eco, long-test-eco and the ECO's sign-off) still name
  tests/cases/eco and the patches of eco/. The patches no longer apply to
  the folded sources, so these targets fail until the ECO configuration
  is removed. signoff/caerleon_roc_eco.toml still names the removed
  patches.
- The gate-level runs and the whole sign-off were not part of this run.
