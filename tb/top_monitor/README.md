# Monitor tests of the upgrade image

The testbench `top_monitor_tb` builds `xpic_modem_top` with `IMAGE` set by the define `MONITOR_IMAGE`, drives both ADCs at their pins through `adc_lane_driver` and reaches the monitor only over SPI with `spi_host`, at 20 MHz with the 8-cycle turnaround. The clocks carry the offsets and drift of `tb/top`. A command file written by `run.py` sets the order of SPI accesses, waits and polls of MONITOR_STATUS, and the testbench logs every access with its time. The checks are made in `monitor_checks.py` from that log.

The readings at the top level are not compared bit for bit, because the capture start against the ADC words is not visible at the pins. `tb/spectrum_monitor` makes the bit-exact comparison with the model.

## Parts

| Part | Image | What runs |
|---|---|---|
| upgrade | 2 | the bin, range, linearity, polarization and swap-protocol checks below and the IMAGE register |
| shipping | 1 | IMAGE and the monitor addresses of the shipping image |
| receive | 2 | the receive check of `tb/top` on a copy of its testbench that builds the upgrade image and enables the monitor (m = 0) right after the front ends are set up |

Each part builds its own Verilator image. `tb/run_tests.py` runs the parts as three jobs (`top_monitor/upgrade`, `top_monitor/shipping`, `top_monitor/receive`).

## Stimulus

Both ADC files carry the same eleven tones with independent phases and white noise of 3 LSB rms. The first six span 50 dB and sit 0.25 bin above their bin centres, so they share one scalloping loss. The other five sit at the ends of the range where the bin rule holds and at offsets up to 0.45 bin.

| Bin position | Level (dBFS) | Computed bin | Used for |
|---|---|---|---|
| 40.25 | −6 | 40 | bin, linearity, polarizations |
| 120.25 | −16 | 120 | bin, linearity, polarizations |
| 200.25 | −26 | 200 | bin, linearity, polarizations |
| 290.25 | −36 | 290 | bin, linearity, polarizations |
| 380.25 | −46 | 380 | bin, linearity, polarizations |
| 460.25 | −56 | 460 | bin, linearity, polarizations |
| 2.55 | −30 | 3 | bin, range settings (full) |
| 17.3 | −30 | 17 | bin |
| 255.55 | −30 | 256 | bin, range settings, swap protocols |
| 340.45 | −30 | 340 | bin |
| 509.45 | −30 | 509 | bin, range settings (full) |

The full variant then plays a single tone at 28 MHz + 0.3 bin (bin 256) on both inputs from −1 to −51 dBFS in 1 dB steps, 450 µs per level. A capture is taken about one block ahead of its spectrum, so each level is read from the block that ends at the third swap after its first word.

## Range settings

The read-out decides each bin with two comparisons, k ≥ first and k ≤ last, and the limit k ≤ 512. For a tone in bin k, the nine settings with first and last each taken from k − 1, k and k + 1 give every outcome of both comparisons (below, equal, above), including first greater than last. Four more settings cover the rest: (0, 1023) for last above 512, (513, 1023) for first above 512, (1023, 0) for first greater than last at the ends, and (0, 512), the reset value. The comparisons do not depend on where k lies, so these 13 classes stand for every setting. The quick variant runs them on bin 256. The full variant runs them on bins 3, 256 and 509, the first and last bins of the bin rule, on both polarizations.

For each setting, bins k − 1, k and k + 1 (and 512 and 513 when last is above 512) are read from one held block. A bin inside the range must read what it reads at the reset range, a bin outside must read zero, and bin k must be the largest reading inside the range.

## Checks

| Check | Rule |
|---|---|
| image_register | IMAGE reads 0x02 in the upgrade image and 0x01 in the shipping image |
| reset_values | MONITOR_CONTROL 0, MONITOR_RANGE 0x02000000 and MONITOR_STATUS 0 after the host reset |
| tone_bins | every tone reads largest in its computed bin among its neighbours (±1 bin quick, ±3 bins full, and over all 513 bins in the full variant), on both polarizations |
| range_settings | the rule of the range settings above |
| linearity | reading in dB less level, for the six tones of 50 dB span, within ±1 dB of that of the −6 dBFS tone, per polarization |
| polarization_match | the same difference of A and B within ±1 dB for each of the six tones |
| linearity_sweep, polarization_sweep | as above over the single-tone sweep (full only) |
| hold_protocol | with hold at 1 for longer than a block, the front bit and swap count do not change, waiting reads 1, re-read bins are unchanged, and the swap is made when hold is cleared |
| swap_count_protocol | a range read with hold at 0 whose swap count is the same before and after it equals the held re-read of the same bins. One read starts 12 µs before a swap is due, from the period of the two swaps before it, so that it meets the swap, and its changed count must flag it |
| interrupt | INTERRUPT_STATUS bit 9 is set after swaps in the upgrade image |
| monitor_addresses | in the shipping image, MONITOR_CONTROL, _RANGE, _STATUS, 0x02FF and MONITOR_DATA read zero before and after writes, and bit 9 of INTERRUPT_STATUS stays clear |
| receive checks | those of `tb/top`: front-end set-up, lead words, lock, FREQ_OFFSET, fd records bit for bit, soft symbols bit for bit at the estimator, after each pass and at the pins. The quick run plays 50 symbols to the end of the files (the MER mode of `tb/top`). The full run is the quick plan of `tb/top` (100 symbols) with the ADC B stop and rejoin and their checks |
| monitor_running | MONITOR_STATUS at the end of the receive run shows at least four swaps |

## Running

```
python3 tb/top_monitor/run.py --build build/top_monitor --quick
python3 tb/top_monitor/run.py --build build/top_monitor --part upgrade
```

`--quick` is the CI variant. Without it the upgrade part reads whole spectra, runs the range settings on three bins and both polarizations, repeats the swap-count read three times and adds the level sweep, and the receive part runs with the ADC B stop.

## Not covered

The ADC B stop and rejoin with the monitor on are run in the full variant only. The receive part edits a copy of `tb/top/xpic_modem_top_tb.sv` in three places and fails when one of them is not found exactly once. Linearity is measured at the pins only against the levels written into the ADC files, so the analogue match of the two receive paths is outside these tests.
