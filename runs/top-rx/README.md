# Receive path of the top level against the model

The top-level testbench (`tb/top`) plays the model's ADC words into both converters of `xpic_modem_top` and compares the whole receive path with the bit-exact model: the fd records at the outputs of both `symbol_sync` instances, the records that `channel_estimator` hands to the decision passes, the separated and equalized bins of each pass, and every soft-symbol word at the ss_* pins. All runs below were made on 20 December 2026 with Verilator 5.046, Icarus Verilog 13 and NumPy 2.4. The long runs used the working tree of 22:03 on commit a60c79e, in which later changes to `channel_estimator` and its model and the wiring of the receive units into the top level were not yet committed, and the quick run used commit 96f8efd.

## Vectors

The words and the expected fd records come from `tb/top/link_vectors.py`, which runs the channel and the unit models of `model/xpic` with the default channel of `python3 -m model.xpic.vectors` (seed 1, 38 dB SNR, 20 dB XPD, multipath, phase noise on all four oscillators, far-end DAC at +10 and −8 ppm against the two ADCs). It differs from that command in two ways.

* Every pilot cycle carries a good service frame that announces 1024-QAM on both polarizations (order and next order 10, count 0). The model's own vectors draw the message bits at random, so no frame is ever good and 4-QAM stays in force in the receiver. The generator puts the frames in by wrapping `link.transmit` for the run.
* Each polarization has its own lead of idle words, 8,192 for A and 8,878 for B. The two files start 686.25 words apart in far-end time (`ADC_START`), so with equal leads B's symbols reach the pairing 6.1 µs (429 cycles) ahead of A's, beyond its 360-cycle deadline. With equal leads the RTL paired A only from its fd_symbol 32 in the quick run and 152 in the long run, and the estimator ran on B alone until then. The longer lead of B puts both files on the same far-end time.

The generator also writes the transmitted data (`data.npy`) and, for every fd record, its transmitted symbol and pilot-cycle position (`params.json`).

## Set-up

The device is reset from the host pin, and both front ends are set up over SPI (RX_CONTROL_A and RX_CONTROL_B written with 0 and read back, STATUS bits 0 to 3, 12 and 13 set) while the lane drivers are held. A held driver keeps its lanes and frame lane low, so the frame aligner never locks and every word the decimator takes is invalid, as the model assumes for its lead words. Each driver is then released on its own decimator cycle, counted from the first edge with the decimator's reset high. It sends two zero words with good frames, which the aligner drops while it relocks, and then the file. The first file word reaches the decimator 7 cycles after the release. The testbench measures the lead at each decimator input and checks it, together with the first valid word, against the file.

Every clock is offset and drifts in a triangle between the limits below. The long run repeats the test with every drift starting in the other direction (`drift_down`).

| Clock | Nominal | Offset | Drift | Range |
|---|---|---|---|---|
| Reference, gives `dp` through its PLL | 25 MHz | +30 ppm | 0.5 ppm/µs, ±20 ppm | +10 to +50 ppm |
| ADC A data clock | 112 MHz | +75 ppm | 1 ppm/µs, ±25 ppm | +50 to +100 ppm |
| ADC B data clock | 112 MHz | −80 ppm | 1 ppm/µs, ±20 ppm | −100 to −60 ppm |
| DAC clock | 112 MHz | −70 ppm | 1 ppm/µs, ±25 ppm | −95 to −45 ppm |
| SPI SCLK | 20 MHz | −60 ppm | 2 ppm every 10 µs | −100 to −20 ppm |

The companion model starts a stall of ss_ready of up to seven cycles at 5 % of its edges. ss_ready is captured on the falling edge of `dp_clk` in the top level, so the device may still send a word up to three ss_clk edges after the companion drops it. Every edge with ss_valid high is taken as a word.

The fd records are taken from the first record that `symbol_sync` delivers until both polarizations have the number wanted, and compared with the model's record of the same index in all 432 bins, `fd_symbol`, `fd_ok` and `fd_slip`, together with the sequence of `nco_step` values. ADC B is then stopped for about 30 µs and restarted while the soft symbols keep flowing.

## Soft-symbol model

The expected soft symbols are made from the model's fd records by the steps below (`tb/top/soft_chain.py`, `tb/top/soft_check.py`).

1. Position. Each record's pilot-cycle position is detected as `channel_estimator_position` detects it, from the comb sums of the data-capable bins, and tracked with its lock rule. The lock that the pairing sees with a record is the one after the previous record.
2. Pairing. `pairing_ref.py` of the estimator's smoke testbench closes the windows on the dp cycle at which each record's last bin left `symbol_sync` in the RTL. ADC B's records that leave `symbol_sync` between its stop and the rejoin hold samples from both sides of the outage, so they are captured and taken as the RTL delivered them. These records and the arrival cycles are the only values taken from the RTL.
3. Estimator. `IntegerEstimator` takes the pairs from the first record after reset, with the symbol count from 0, blanked equal to erased and the orders in force from the service frames. The frames are decoded from the DQPSK steps of the continual pilots, and a good frame puts its order in force from the first symbol of the next pilot cycle.
4. Passes and demapper. The three integer passes, `soft_demapper` and the A-then-B order of `payload_bus` give the words.

For each record the header, all 432 bins of the estimator record, the separated and equalized bins of each pass (out_s and out_z) and its 800 words at the pins with ss_first are compared. A record still inside the passes when the run ends is left out. After ADC B stops, the comparison goes on with stream B erased up to the first record that carries a B symbol from after the rejoin, because the model has no outage. When a record differs, the chain is run again on the pairs that the RTL's headers name, so that a pairing error can be told from an arithmetic one.

`top/rx_soft_symbols` covers the records made before ADC B stops and the ss_ready rule, and `top/adc_reset_soft_symbols` the records after it.

## Results

| Run | Records before the stop, bit-exact | Words at the pins | Orders seen | Records after the stop, bit-exact (B erased) | fd records A, B bit-exact | Lock after sample A, B (RTL and model) |
|---|---|---|---|---|---|---|
| Quick, drift up | 35 of 35 | 28,000 | 4-QAM | 14 of 14 (12) | 30 of 30, 38 of 38 | 12,319, 7,711 |
| Long, drift up | 155 of 155 | 124,000 | 4-QAM, then 1024-QAM | 43 of 43 (35) | 150 of 150, 158 of 158 | 12,319, 7,711 |
| Long, drift down | 155 of 155 | 124,000 | 4-QAM, then 1024-QAM | 46 of 46 (44) | 150 of 150, 158 of 158 | 12,319, 7,711 |

The quick run is `python3 tb/top/run.py --build build/top_soft/final_quick3 --quick` (211 s with the Verilator and Icarus builds while a MER evaluation ran beside it, 160 s on a quieter machine, 43 results passed, 2 skipped for the transmit chain) and the long run the same command without `--quick` (`build/top_soft/final_long`, 331 s on a loaded machine, 70 passed, 2 skipped). `tb/run_tests.py` makes the same calls for the top group. In every run both polarizations were first paired at their fourth record (fd_symbol 3), as the model predicts, and every nco_step sequence matched. In the long run the first good service frame put 1024-QAM in force from record 71 (position 0), and three frames were good on each polarization before ADC B stopped. The companion dropped ss_ready on 64,555 and 65,398 edges of the two long runs and 24,150 of the quick run, and 14,164, 14,464 and 3,513 words were sent with ss_ready low, at most two edges after it fell.

```
PASS rx_soft_symbols 155 of 155 records before the ADC B stop bit-exact at the estimator output, after each pass and at the pins (202 captured, 140 wanted), 124000 soft-symbol words in 155 symbols; first paired fd_symbol A 3 and B 3 in the model, 3 and 3 in the RTL; late records up to the rejoin A 6 and B 0 in the RTL, 6 and 0 in the model; orders [(2, 2), (10, 10)], service frames good [3, 3] of [3, 3]; ...
PASS adc_reset_soft_symbols 43 of 43 records after the ADC B stop bit-exact, 35 of them with stream B erased, 34400 words, up to the first record with a B symbol from after the rejoin (0 records after it, B refused as late 29 times after the rejoin), ...
```

The six late records of A in the drift-up case came after ADC B stopped, and the model refused the same six.

The estimator changed several times during these runs. Earlier builds of the same day failed in the long run on the estimator's own store-order assertion (`record 156 reads the weights of bin 346 before the refresh of record 157 writes them`), and in one record of each drift (llr_b of bin 428, 11,539 against 11,674). The long runs in the table were made on the working tree of 22:03 and the quick run on commit 96f8efd.

The quick run covers 4-QAM only, because the first good frame completes after the first whole pilot cycle (42 symbols). The 1024-QAM records are covered by the long run and by the MER run (runs/rtl-mer).

## Earlier nco_step hand-over

Before the hand-over by sample number, `rx_front_end` applied a new `nco_step` 4 or 5 samples after the update sample, depending on the read pattern of its FIFO, and the model assumed 5. The same testbench was run on the tree of commit 3421275 with the model of that commit (`NCO_LATENCY = 5`). That commit lacks `model/xpic/estimator_integer.py`, which its `receive_chain.py` imports, so the file was added to the copy for this run.

| Hand-over | Polarization | Records bit-exact | First record | nco_step values |
|---|---|---|---|---|
| 4 or 5 samples (commit 3421275) | A | 0 of 30 | 432 bins differ, up to 129, turned −0.62° | differ from change 1 |
| | B | 0 of 36 | 429 bins differ, up to 13, turned −0.04° | differ from change 28 |
| Sample number, step taken at sample n + 16 (commit 5e7e245) | A | 30 of 30 | equal | equal |
| | B | 36 of 36 | equal | equal |

With the earlier hand-over, B differed from the model by a constant −0.04° for 23 records, until the step sequences parted, and then by a growing angle. A parted at its second step change, and its records turned from −0.6° to −2.8° and back to +0.2° over 30 records. The RTL of A also slipped its window (+1) at record 3, one record before the model, so that record differed by up to 18,665. Lock came on the same sample as in the model on both polarizations. These runs used the model's own vectors with one lead of 8,192 words.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| `rx_soft_symbols` | one LLR bit of word 123 of records 12 and 44 changed in a copy of the model, on the captures of the quick run | FAIL, 34 of 35 records, word 123 0000001b against 00000013 |
| `adc_reset_soft_symbols` | the same copy | FAIL, 13 of 14 records, word 123 00000000 against 00000008 |
| `rx_soft_symbols` | both leads 8,192, in an earlier version whose model took each polarization's first paired symbol from the RTL | PASS on 154 records of the long run, 152 of them on B alone, which led to the pairing model of step 2 |
| `rx_soft_symbols` | three edges of ss_ready allowance taken as one, in a copy of `soft_check.py`, on the captures of the long run | FAIL, 6,787 words later than one edge |
| `spi_minimum_timing` | `+spi_turnaround=7` | FAIL, SCRATCH read 7b2a1908 against f6543210 |
| `rx_lead_words` | release latency taken as 6 cycles instead of 7 | FAIL, 8,193 lead words on both ADCs |
| `rx_fd_a` | one bin of record 3 of the model changed by one LSB, in a copy | FAIL, 29 of 30 match, 1 bin differs |
| `rx_nco_steps_b` | one step of the model changed by one, in a copy | FAIL at change 5, 1832 against 1833 |
| `rx_fd_a`, `rx_fd_b` | model run with `--nco-latency 15` | FAIL, 0 of 30 and 0 of 36 match |
| `rx_configured` | RX_CONTROL_A written with 1, in a copy of the testbench | FAIL, reads 00000001 |
| `rx_freq_offset_registers` | `freq_a` and `freq_b` set to 0 | FAIL, 75388 and 1863 against 0 |

The last five rows are from the earlier vectors with one lead. With the short release the runner gave the model the measured lead instead, and the records still matched, so the lead check is the only one that shows a missed lead. `spi_minimum_timing` did not fail with the chip-select setup set to 0 ns (`+spi_setup_ns=0`), because the simulation has no delays. The 25 ns of t_CSS is a timing-budget entry and is not shown by any simulation.

## Not checked

* B is never paired again after its rejoin. `adc_lane_driver` resumes the file where it stopped, so after the 30 µs outage B's samples trail A's by 30 µs in far-end time, and the pairing refuses every B record as late (29 times in the long run). A device ADC would resume on the current far-end signal. The rejoin to 2×2 operation is therefore not tested at the top level. B's records after the rejoin would in any case not be predicted, because the model has no outage.
* B's records that leave `symbol_sync` between its stop and the rejoin hold samples from both sides of the outage. They are captured (`fd_b_after.txt`) and given to the model as the RTL delivered them, so their own content is not checked.
* The position tracker and the pairing are compared only through the record headers. Their model is the smoke testbench's reference fed with the RTL's arrival cycles, so an error in the arrival cycles themselves would go unseen.
* The receive checks run in Verilator only. The Icarus run keeps both drivers held and checks the control outputs for unknown values.
* `spectral_invert` in RX_CONTROL is not connected to `rx_front_end` in `xpic_modem_top`. A run with RX_CONTROL_A set to 1 gave the same records as with 0, so the bit has no effect and no test can see it.
* No file carries a record with `fd_ok` clear, a lost service frame, a filler symbol or an order change announced with a count above 1, so those rules are exercised by neither the RTL nor the model here.
* `ss_sink` in `tb/common` still counts a word only when its own ss_ready is high, and its file (`ss_words.txt`) is not compared. The check uses `soft_capture`, which takes every edge with ss_valid high.
