R04 Bench, coverage and mutants under signoff
=============================================

``signoff run signoff/circle_lde.toml --only lock,design,bench,goals,coverage,mutants`` on the RTL of commit
3158098 (the same figures on 1111f55):

============================  ==========================================  ======================
Check                         Figure                                      Bar
============================  ==========================================  ======================
bench                         10 runs and 2 extra benches pass, 30-43 s   pass, under 40 s
column_cycles x units         8,789 x 4 = 35,156                          at most 40,000
latency (latency_tb)          12 cycles                                   at most 13
coverage                      100.0% lines, 98.4% branches                90%
mutants, all modules          29 of 30                                    26 of 30
mutants, control logic        18 of 20                                    14 of 20
============================  ==========================================  ======================

The first draw (commit c8731b5) left four survivors. Two got better tests and are caught now:

* ``stream_ingress``: ``table_index == 2`` stuck at 1 let table F1 take every load beat. F1 is loaded last, so its
  final contents were right and no port showed it. The latency bench now checks from the macro model's access log
  that a load writes each table exactly once per word, in address order, and the mutant fails there.
* ``butterfly_unit``: one bit of the end-around-carry prefix stuck at 0 in unit 3's difference path. The model's
  columns never made that carry run long enough. The bench's ``sizes`` run now adds an all-zero column, where every
  subtraction wraps through p, and an all p-1 column at every size, and the mutant fails there.

Two survivors remain, and we found no test at the ports that can tell them from the design:

* ``butterfly_unit.sv:89``, ``bits[1] & bits[0]`` stuck at 0 in the Booth digit's sign. It changes only the digit
  -0 (bits 111), whose partial product then becomes the all-ones word instead of zero. All ones is p, which is
  zero modulo p, and the top digit is never negative, so every product stays the same.
* ``apb_registers.sv:168``, ``!done_ack`` stuck at 1 in ``channel_idle``. It lets the APB side raise the next
  job request one cycle before its done acknowledge has fallen. The core takes a request only once it sees that
  acknowledge low, so the job starts at most one apb_pclk cycle earlier. The specification gives no exact
  START-to-ready latency, so nothing at the ports can fail on it.

Signoff set one control mutant aside by its own rule (a change to a RAM's idle pins, unused reads or scan mode).
