import numpy as np

from xpic import channel as ch
from xpic import decision_pass as dp
from xpic import link
from xpic import waveform as wf
from xpic.channel_estimator import ChannelEstimator, single_weights


def records(symbols, orders, seed, xpd_db=20.0, blanked=(False, False)):
    """Integer estimator records of a short link run with all four oscillators' phase noise."""
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=xpd_db, phase_noise=("tx_a", "tx_b", "rx_a", "rx_b"),
                              tx_offset_hz=(46.0e3, 47.0e3), rx_offset_hz=(-31.0e3, 44.0e3),
                              nco_error_hz=(0.8, -0.8), adc_ppm=(10.0, -8.0), seed=seed)
    rng = np.random.default_rng(seed + 1000)
    tx, _, _, _ = link.transmit(symbols, orders, rng)
    received, slips, _, _ = ch.propagate(tx, config, rng)
    estimator = ChannelEstimator()
    out = []
    for n in range(symbols):
        record = estimator.process(received[:, n], slips[:, n], n % wf.PILOT_CYCLE)
        out.append(dp.quantize_record(record, orders, symbol=n, blanked=blanked))
    return out


def changing_records(states, orders, seed, xpd_db=20.0, warmup=2 * wf.PILOT_CYCLE):
    """Records of a link run in which each symbol has its own state: "live", "blanked_a" or "blanked_b"
    (the far end sends the polarization's data bins as zero and the flags stay clear), "erased_a" or
    "erased_b" (that receiver is lost, the survivor keeps its single-polarization weights) and
    "erased_a_cold" or "erased_b_cold" (the survivor's weights are still zero). An erased stream is also
    blanked, as the estimator marks it. The estimator first converges over the warm-up symbols, which
    give no record."""
    states = ["live"] * warmup + list(states)
    symbols = len(states)
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=xpd_db, phase_noise=("tx_a", "tx_b", "rx_a", "rx_b"),
                              tx_offset_hz=(46.0e3, 47.0e3), rx_offset_hz=(-31.0e3, 44.0e3),
                              nco_error_hz=(0.8, -0.8), adc_ppm=(10.0, -8.0), seed=seed)
    rng = np.random.default_rng(seed + 1000)
    tx, _, _, _ = link.transmit(symbols, orders, rng)
    for n, state in enumerate(states):
        if state.startswith("blanked"):
            t = "ab".index(state[-1])
            tx[t, n, wf.data_bins(t, n % wf.PILOT_CYCLE)] = 0
    received, slips, _, _ = ch.propagate(tx, config, rng)
    estimator = ChannelEstimator()
    out = []
    for n, state in enumerate(states):
        lost = [False, False]
        if state.startswith("erased"):
            lost["ab".index(state.split("_")[1])] = True
        record = estimator.process(received[:, n], slips[:, n], n % wf.PILOT_CYCLE, lost=tuple(lost))
        if n < warmup:
            continue
        if not any(lost):
            out.append(dp.quantize_record(record, orders, symbol=n))
            continue

        # single-polarization record of the survivor
        survivor = 0 if lost[1] else 1
        record = dict(record)
        record["weights"] = single_weights(record["channel"], record["noise"], survivor)
        if state.endswith("cold"):
            record["weights"] = np.zeros_like(record["weights"])
        quantized = dp.quantize_record(record, orders, symbol=n, blanked=tuple(lost), erased=tuple(lost))
        y_re, y_im = quantized["y"]
        y_re[1 - survivor] = 0
        y_im[1 - survivor] = 0
        out.append(quantized)
    return out


def pass_inputs(record, span=dp.THREE_TAP):
    """Inputs of passes 1, 2 and 3 as the model hands them on: separated bins, reference, data mask,
    previous gain, orders and blanked flags, with the model's own results of each pass."""
    saturate = dp.Saturation()
    current = record
    stages = []
    for number in (1, 2, 3):
        position = current["position"]
        if number == 1:
            separated = dp.integer_separate(current, dp.Saturation())
            reference, _ = dp.integer_pilots(position, current["phase_state"])
        else:
            separated = current["s"]
            reference = current["x"]
        data = np.zeros(wf.USED_BINS, dtype=bool)
        data[wf.data_bins(0, position)] = True
        stage = {"number": number, "s": separated, "x": reference, "data": data, "gain": current["gain"],
                 "orders": current["orders"], "blanked": current["blanked"]}
        nxt, equalized, solve = dp.integer_pass(current, None if number == 1 else span, number == 3, saturate)
        stage.update({"equalized": equalized, "solve": solve, "next": nxt})
        stages.append(stage)
        current = nxt
    return stages


def header_line(record):
    gain = record["gain"]
    return (f"{record['symbol']} {record['position']} {record['orders'][0]} {record['orders'][1]} "
            f"{record['phase_state'][0]} {record['phase_state'][1]} {int(record['blanked'][0])} "
            f"{int(record['blanked'][1])} {int(record['erased'][0])} {int(record['erased'][1])} "
            f"{int(record['filler'])} {gain[0][0]} {gain[1][0]} {gain[0][1]} {gain[1][1]}")


def estimator_lines(record):
    """The estimator record as the testbench reads it: a header line, then one line per bin."""
    y_re, y_im = record["y"]
    w_re, w_im = record["w"]
    llr = record["llr_gain"]
    lines = [header_line(record)]
    for u in range(wf.USED_BINS):
        words = [y_re[0][u], y_im[0][u], y_re[1][u], y_im[1][u]]
        for t in range(2):
            for r in range(2):
                words += [w_re[t, r, u], w_im[t, r, u]]
        words += [llr[0][u], llr[1][u]]
        lines.append(" ".join(str(int(v)) for v in words))
    return lines


def expected_passes(record, span):
    """Rows the testbench prints for one symbol, from the model's integer passes."""
    rows = []
    saturations = [0, 0, 0]
    current = record
    for number in (1, 2, 3):
        saturate = dp.Saturation()
        nxt, equalized, _ = dp.integer_pass(current, None if number == 1 else span, number == 3, saturate)
        gain = nxt["gain"]
        rows.append(("G", number, nxt["symbol"], nxt["position"], nxt["orders"][0], nxt["orders"][1],
                     nxt["phase_state"][0], nxt["phase_state"][1], int(nxt["blanked"][0]), int(nxt["blanked"][1]),
                     int(nxt["erased"][0]), int(nxt["erased"][1]), int(nxt["filler"]), int(gain[0][0]),
                     int(gain[1][0]), int(gain[0][1]), int(gain[1][1])))
        s_re, s_im = nxt["s"]
        x_re, x_im = nxt["x"]
        e_re, e_im = equalized
        for u in range(wf.USED_BINS):
            rows.append(("R", number, nxt["symbol"], u, int(s_re[0][u]), int(s_im[0][u]), int(s_re[1][u]),
                         int(s_im[1][u]), int(x_re[0][u]), int(x_im[0][u]), int(x_re[1][u]), int(x_im[1][u]),
                         int(nxt["llr_gain"][0][u]), int(nxt["llr_gain"][1][u]), int(e_re[0][u]), int(e_im[0][u]),
                         int(e_re[1][u]), int(e_im[1][u])))
        if number == 3:
            words = dp.eq_outputs(nxt, equalized, saturate)
            if words:
                data = wf.data_bins(0, nxt["position"])
                for index in range(len(data)):
                    for t in range(2):
                        word = words[t]
                        rows.append(("E", nxt["symbol"], t, int(index == 0), int(word["i"][index]),
                                     int(word["q"][index]), int(word["scale"][index]), int(word["order"]),
                                     int(word["erase"])))
        saturations[number - 1] = sum(saturate.counts.values())
        current = nxt
    return rows, saturations
