#!/usr/bin/env python3
"""Accuracy of the fixed-point partition against floating-point MMSE.

Run from the repository root: `python3 model/accuracy.py` prints every table
of the chapter Accuracy, `--quick` runs fewer slots, and a part name (dr2,
workload, learning, dr1, dr7) runs one part. `--jobs` spreads the workload
part over processes. Seeds are fixed, so a run is repeatable.
"""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import covariance
import despreader
import factor
import filter
import reference
import source
from fixed import Complex

NRE = 1
INPUT_RMS = 5800.0
SEED = 0x3A7C


@dataclass(frozen=True)
class Variant:
    """The arithmetic chapter's rules, or a change of them under study."""
    name: str
    scale_bits: int = 0
    fraction: int = 10
    u_fraction: int = 0
    gain: int = 0
    raw_update: bool = False

    @property
    def unit(self):
        return 2.0 ** (15 - self.scale_bits)

    @property
    def sample_shift(self):
        return 20 - self.scale_bits

    def noise_values(self, noise):
        """sig for the factorization and the value that the update subtracts."""
        sigma2 = sigma2_setting(noise, self.unit)
        sig, _ = covariance.noise_floor(sigma2)
        return sig, sigma2 if self.raw_update else sig


CHAPTER = Variant("chapter")
SCALE = Variant("A", scale_bits=4)
INVERTER = Variant("A+B", scale_bits=4, fraction=14, u_fraction=2)
FILTER = Variant("A+B+C", scale_bits=4, fraction=14, u_fraction=2, gain=2)
RAW = Variant("A+B+C+E", scale_bits=4, fraction=14, u_fraction=2, gain=2, raw_update=True)
VARIANTS = [CHAPTER, SCALE, INVERTER, FILTER]
LEARNING_VARIANTS = [CHAPTER, FILTER, RAW]


def decibels(value):
    return 10 * np.log10(value)


def user_power(users, snr_db):
    """Mean |h_a|^2 of each of `users` users sharing the REs, and the noise of y.

    The REs have INPUT_RMS per part in total (signal and noise), as an AGC
    would set them.
    """
    length = despreader.subband_length(NRE)
    snr = 10 ** (snr_db / 10)
    power = INPUT_RMS ** 2 / (users + length / snr)
    return power, power / snr


def observe(transmitters, noise, rng, seed=0x2B3D):
    """One slot of one group: fixed-point y, float y and the channels drawn."""
    channels, draws = source.pilot_channels(transmitters, rng)
    beats, _, average = source.observe(channels, noise, rng, NRE, seed)
    y, flags = despreader.despread(beats, NRE, seed)
    if flags.any():
        raise AssertionError("despreader saturated")
    return y, average, draws


def quantize(matrix, unit):
    """An 8x8 covariance in y units squared as 36 entries in R units."""
    entries = np.array([matrix[..., i, j] for i, j in covariance.UPPER])
    entries = np.moveaxis(entries, 0, -1) / unit
    values = Complex(np.round(entries.real).astype(np.int64), np.round(entries.imag).astype(np.int64))
    values.im[..., covariance.DIAGONAL] = 0
    values, flags = values.sat(16)
    return values, flags.any()


def sigma2_setting(noise, unit):
    return int(round(noise / unit))


def fixed_estimates(variant, members, served, sig, y):
    """Estimates of the served covariances with the variant's rules.

    members and served are entry arrays (D, M, 36) and (D, K, 36), y is
    Complex (D, S, 8). Returns h (K, D, S, 8) as complex numbers, and the
    counts of pivot clamps and saturated estimates.
    """
    q = Complex(members.re.sum(axis=1), members.im.sum(axis=1))
    q.re[..., covariance.DIAGONAL] += sig
    factors, flags = factor.factorize(q, variant.fraction, variant.u_fraction)
    z, shift, z_flags = filter.solve(factors, y, variant.gain)
    out = []
    saturated = 0
    for k in range(served.shape[1]):
        h, h_flags = filter.estimate(covariance.full(served[:, k]), z, shift)
        out.append(h.to_numpy())
        saturated += int((h_flags | z_flags).sum())
    return np.array(out), int(flags["pivot"].sum()), saturated


def stack(entries):
    return Complex(np.array([e.re for e in entries]), np.array([e.im for e in entries]))


# DR-2: exact covariances

def dr2(slots):
    snrs = list(range(0, 40, 5))
    scenes = {"alone": 1, "one per pilot": 8}
    results = {}
    for scene, users in scenes.items():
        for snr in snrs:
            rng = np.random.default_rng([SEED, users, snr])
            power, noise = user_power(users, snr)
            ys, floats, truths, exact = [], [], [], []
            for _ in range(slots if users == 8 else 8 * slots):
                people = [channel.random_user(rng) for _ in range(users)]
                y, average, draws = observe([(p, person, power) for p, person in enumerate(people)], noise, rng)
                for p, person in enumerate(people):
                    ys.append(y[p])
                    floats.append(average[p])
                    truths.append(draws[p])
                    exact.append(person.covariance * power)
            y = stack(ys)
            truths = np.array(truths)
            exact = np.array(exact)
            floats = np.array(floats)
            float_h = np.array([reference.mmse([r], [r], noise, v)[0] for r, v in zip(exact, floats)])
            row = {"reference": reference.nmse(float_h, truths)}
            for variant in VARIANTS:
                entries, clipped = quantize(exact, variant.unit)
                sig, _ = covariance.noise_floor(sigma2_setting(noise, variant.unit))
                d = entries.shape[0]
                grouped = Complex(entries.re.reshape(d, 1, 36), entries.im.reshape(d, 1, 36))
                h, clamps, saturated = fixed_estimates(variant, grouped, grouped, sig, y)
                row[variant.name] = (reference.nmse(h[0], truths), clamps, saturated, clipped)
            results[scene, snr] = row
    return snrs, scenes, results


def print_dr2(snrs, scenes, results):
    for scene in scenes:
        print(f"\nDR-2, {scene}: NMSE of floating-point MMSE (dB) and loss of each variant (dB)"
              " [pivot clamps, saturated estimates]")
        print("SNR  reference  " + "  ".join(f"{v.name:>26}" for v in VARIANTS))
        for snr in snrs:
            row = results[scene, snr]
            cells = []
            for variant in VARIANTS:
                nmse, clamps, saturated, clipped = row[variant.name]
                note = f" [{clamps},{saturated}]" if clamps or saturated else ""
                note += " R saturated" if clipped else ""
                cells.append(f"{decibels(nmse / row['reference']):.2f}{note}")
            print(f"{snr:>3}  {decibels(row['reference']):>9.2f}  " + "  ".join(f"{c:>26}" for c in cells))


# the workload's load: 16 users, two per pilot, and four interferers

WORKLOAD_PILOTS = np.array([c % 8 for c in range(16)] + [0, 2, 4, 6])
SERVED = 16
WORKLOAD_POWER = 4.0e6
WORKLOAD_SEED = 0x2C1B
BLOCK = 512


def three_paths(rng):
    """A user of three plane waves, the second and third 0 to 6 dB weaker, so
    its covariance has rank 3."""
    paths = []
    for index in range(3):
        power = 10 ** (-rng.uniform(0, 6) / 10) if index else 1.0
        paths.append((np.radians(rng.uniform(-60, 60)), 0.0, power))
    return channel.User(paths)


@dataclass(frozen=True)
class Load:
    """One way of filling the workload's load. With `held` the REs stay at
    INPUT_RMS per part, else every signal has WORKLOAD_POWER."""
    name: str
    user: object
    held: bool
    slots: int
    variants: tuple


LOADS = [
    Load("three paths", three_paths, False, 4096, (CHAPTER, SCALE, INVERTER, FILTER)),
    Load("three paths, REs at -15 dBFS", three_paths, True, 1024, (CHAPTER,)),
    Load("clusters", channel.random_user, False, 1024, (CHAPTER,)),
]


def saturated_beats(channels, noise, rng):
    """REs of one group and slot as source.observe forms them, but saturated
    at 16 bits. Returns the beats, the float averages and the count of
    saturated parts.

    source.observe refuses REs beyond 16 bits. Twenty signals of 4e6 put the
    REs at about 8,900 rms per part, so a few parts of every slot go beyond
    it, and here they are clipped as the FFT's output would be.
    """
    length = despreader.subband_length(NRE)
    beats = despreader.SUBBANDS * length
    cr, ci = despreader.scrambling(WORKLOAD_SEED, beats)
    code = (cr + 1j * ci)[:, None]
    covers = despreader.WALSH[:, np.arange(beats) % 8]
    subband = np.arange(beats) // length
    x = code * np.einsum("pn,pna->na", covers, channels[:, subband, :])
    x = x + np.sqrt(noise * length) * (rng.standard_normal(x.shape) + 1j * rng.standard_normal(x.shape))

    rounded = np.round(x)
    re = np.clip(rounded.real, -32768, 32767)
    im = np.clip(rounded.imag, -32768, 32767)
    clipped = int(np.sum(re != rounded.real) + np.sum(im != rounded.imag))
    v = x * code.conj()
    average = np.einsum("pn,sna->psa", covers[:, :length],
                        v.reshape(despreader.SUBBANDS, length, despreader.ANTENNAS)) / (2 * length)
    return Complex(re.astype(np.int64), im.astype(np.int64)), average, clipped


def pilot_sums(values, shape):
    """Sums over the covariances of each pilot, values (D, 20, ...) to (D, 8, ...)."""
    total = np.zeros(shape, dtype=values.dtype)
    for c, p in enumerate(WORKLOAD_PILOTS):
        total[:, p] += values[:, c]
    return total


def workload_block(index, snr, block, slots):
    """One block of slots of load `index`: per-user errors of the reference
    and of each variant, with the pivot clamps of each pilot."""
    load = LOADS[index]
    rng = np.random.default_rng([SEED, 20, index, snr, block])
    if load.held:
        power, noise = user_power(len(WORKLOAD_PILOTS), snr)
    else:
        power = WORKLOAD_POWER
        noise = power / 10 ** (snr / 10)

    ys, averages, truths, exact = [], [], [], []
    clipped = 0
    for _ in range(slots):
        people = [load.user(rng) for _ in WORKLOAD_PILOTS]
        transmitters = [(int(p), person, power) for p, person in zip(WORKLOAD_PILOTS, people)]
        channels, draws = source.pilot_channels(transmitters, rng)
        beats, average, count = saturated_beats(channels, noise, rng)
        y, flags = despreader.despread(beats, NRE, WORKLOAD_SEED)
        if flags.any():
            raise AssertionError("despreader saturated")
        ys.append(y)
        averages.append(average)
        truths.append(draws[:SERVED])
        exact.append([person.covariance * power for person in people])
        clipped += count
    y = stack(ys)
    truths = np.array(truths)
    exact = np.array(exact)
    served = WORKLOAD_PILOTS[:SERVED]

    # floating-point MMSE with the exact covariances and noise
    q = pilot_sums(exact, (slots, 8, 8, 8)) + noise * np.eye(8)
    z = np.linalg.solve(q, np.swapaxes(np.array(averages), -1, -2))
    h = np.einsum("dcij,dcjs->dcsi", exact[:, :SERVED], z[:, served])
    out = {"reference": np.sum(np.abs(h - truths) ** 2, axis=(-1, -2)),
           "energy": np.sum(np.abs(truths) ** 2, axis=(-1, -2)),
           "clipped": clipped}

    for variant in load.variants:
        entries, saturated_r = quantize(exact, variant.unit)
        sig, _ = covariance.noise_floor(sigma2_setting(noise, variant.unit))
        q = Complex(pilot_sums(entries.re, (slots, 8, 36)), pilot_sums(entries.im, (slots, 8, 36)))
        q.re[..., covariance.DIAGONAL] += sig
        factors, flags = factor.factorize(q, variant.fraction, variant.u_fraction)
        z, shift, z_flags = filter.solve(factors, y, variant.gain)
        h, h_flags = filter.estimate(covariance.full(entries[:, :SERVED]), z[:, served], shift[:, served])
        lowest = np.linalg.eigvalsh(covariance.full(q).to_numpy())[..., 0]
        out[variant.name] = {
            "error": np.sum(np.abs(h.to_numpy() - truths) ** 2, axis=(-1, -2)),
            "clamps": flags["pivot"],
            "indefinite": lowest <= 0,
            "saturated": int((h_flags | z_flags[:, served]).sum()),
            "saturated R": bool(saturated_r),
        }
    return out


def merge(blocks):
    out = {"clipped": sum(b["clipped"] for b in blocks)}
    for key in ("reference", "energy"):
        out[key] = np.concatenate([b[key] for b in blocks])
    for name in blocks[0]:
        if isinstance(blocks[0][name], dict):
            out[name] = {"error": np.concatenate([b[name]["error"] for b in blocks]),
                         "clamps": np.concatenate([b[name]["clamps"] for b in blocks]),
                         "indefinite": np.concatenate([b[name]["indefinite"] for b in blocks]),
                         "saturated": sum(b[name]["saturated"] for b in blocks),
                         "saturated R": any(b[name]["saturated R"] for b in blocks)}
    return out


def workload(quick, jobs):
    snrs = list(range(0, 40, 5))
    tasks = []
    for index, load in enumerate(LOADS):
        slots = load.slots // 8 if quick else load.slots
        for snr in snrs:
            for block in range(0, slots, BLOCK):
                tasks.append((index, snr, block // BLOCK, min(BLOCK, slots - block)))
    if jobs > 1:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            blocks = list(pool.map(workload_block, *zip(*tasks)))
    else:
        blocks = [workload_block(*task) for task in tasks]
    results = {}
    for (index, snr, _, _), out in zip(tasks, blocks):
        results.setdefault((index, snr), []).append(out)
    return snrs, {key: merge(value) for key, value in results.items()}


def interval(error, reference, rng, draws=1000):
    """90% bootstrap interval of the loss over slots."""
    slots = len(error)
    picks = rng.integers(0, slots, size=(draws, slots))
    losses = decibels(error[picks].sum(axis=1) / reference[picks].sum(axis=1))
    return np.percentile(losses, [5, 95])


def print_workload(snrs, results):
    rng = np.random.default_rng([SEED, 21])
    for index, load in enumerate(LOADS):
        slots = len(results[index, snrs[0]]["reference"])
        print(f"\nWorkload's load, {load.name}: {slots} slots per SNR in blocks of up to {BLOCK},"
              f" seeds [{SEED:#x}, 20, {index}, SNR, block]")
        print("SNR  reference  variant   loss (90% interval)   clamps (Q not definite)  slots clamped"
              "  worst slot  worse than zero (clamped)  saturated estimates  saturated RE parts")
        for snr in snrs:
            out = results[index, snr]
            reference_slot = out["reference"].sum(axis=1)
            first = True
            for variant in load.variants:
                row = out[variant.name]
                error_slot = row["error"].sum(axis=1)
                loss = decibels(error_slot.sum() / reference_slot.sum())
                low, high = interval(error_slot, reference_slot, rng)
                clamps = row["clamps"]
                worst = decibels(error_slot / reference_slot).max()
                worse = row["error"] > out["energy"]
                worse_clamped = int(np.sum(worse & clamps[:, WORKLOAD_PILOTS[:SERVED]]))
                note = " R saturated" if row["saturated R"] else ""
                lead = f"{snr:>3}  {decibels(out['reference'].sum() / out['energy'].sum()):>9.2f}" if first \
                    else " " * 14
                print(f"{lead}  {variant.name:<8} {loss:6.2f} ({low:5.2f} to {high:5.2f})"
                      f"   {int(clamps.sum()):>5} ({int((clamps & row['indefinite']).sum()):>4})"
                      f"        {int(clamps.any(axis=1).sum()):>6}      {worst:6.2f}"
                      f"  {int(worse.sum()):>7} ({worse_clamped:>4})"
                      f"  {row['saturated']:>19}  {out['clipped'] if first else '':>18}{note}")
                first = False

        # the loss over groups of 8 consecutive slots, as a short run would see it
        print("SNR  chapter's loss over groups of 8 slots: median, 90th percentile, largest (dB)")
        for snr in snrs:
            out = results[index, snr]
            error = out[CHAPTER.name]["error"].sum(axis=1)
            reference_slot = out["reference"].sum(axis=1)
            groups = len(error) // 8
            losses = decibels(error[:groups * 8].reshape(groups, 8).sum(axis=1)
                              / reference_slot[:groups * 8].reshape(groups, 8).sum(axis=1))
            print(f"{snr:>3}  {np.median(losses):6.2f} {np.percentile(losses, 90):6.2f} {losses.max():6.2f}")


# covariance learning with the dithered and the truncating update

def learn_run(variant, rule, shift, snr, users, groups, warm, evaluate):
    """Users on pilots 0 and up, one per pilot, in `groups` independent
    antenna groups, learn alone for `warm` slots, then are estimated for
    `evaluate` more slots while learning goes on.

    Returns the loss against floating-point MMSE with covariances learned by
    the same recursion in floating point, the loss against MMSE with the exact
    covariances, the mean offset of the learned diagonal from the
    floating-point one (which subtracts the same noise value), in noise
    variances, and the count of pivot clamps.
    """
    rng = np.random.default_rng([SEED, snr, users])
    power, noise = user_power(users, snr)
    sig, subtracted = variant.noise_values(noise)
    errors = {"fixed": 0.0, "float": 0.0, "exact": 0.0}
    offsets = []
    clamps = 0

    for _ in range(groups):
        people = [channel.random_user(rng) for _ in range(users)]
        transmitters = [(p, person, power) for p, person in enumerate(people)]
        dither = covariance.DITHER_SEED
        learned = None
        learned_float = None
        for slot in range(warm + evaluate):
            y, average, draws = observe(transmitters, noise, rng, seed=(slot * 0x9E37 + 1) & 0xFFFF)
            y = Complex(y.re[:users], y.im[:users])
            average = average[:users]
            if slot >= warm:
                truth = np.array(draws)
                members = Complex(learned.re[:, None], learned.im[:, None])
                h, count, _ = fixed_estimates(variant, members, members, sig, y)
                clamps += count
                errors["fixed"] += np.sum(np.abs(h[0] - truth) ** 2)
                for p in range(users):
                    r = learned_float[p]
                    h_float = reference.mmse([r], [r], noise, average[p])[0]
                    errors["float"] += np.sum(np.abs(h_float - truth[p]) ** 2)
                    r = people[p].covariance * power
                    h_exact = reference.mmse([r], [r], noise, average[p])[0]
                    errors["exact"] += np.sum(np.abs(h_exact - truth[p]) ** 2)
                diagonal = learned.re[:, covariance.DIAGONAL] * variant.unit
                reference_diagonal = np.real(np.diagonal(learned_float, axis1=1, axis2=2)) \
                    + noise - subtracted * variant.unit
                offsets.append(np.mean(diagonal - reference_diagonal) / noise)

            # update, one covariance per pilot, in pilot order as the partition does
            targets = [covariance.sample(y[p], subtracted, variant.sample_shift)[0] for p in range(users)]
            samples_float = np.array([np.einsum("si,sj->ij", average[p], average[p].conj()) / 32
                                      - noise * np.eye(8) for p in range(users)])
            if learned is None:
                learned = stack(targets)
                learned_float = samples_float
                continue
            rows = []
            for p in range(users):
                if rule == "dithered":
                    new, dither = covariance.learn(learned[p], targets[p], shift, dither)
                else:
                    new = covariance.truncate(learned[p], targets[p], shift)
                rows.append(new)
            learned = stack(rows)
            learned_float = learned_float + (samples_float - learned_float) / 2 ** shift

    return (decibels(errors["fixed"] / errors["float"]), decibels(errors["fixed"] / errors["exact"]),
            float(np.mean(offsets)), clamps)


LEARNING_CASES = [("one per pilot", 8, 1, 20), ("one per pilot", 8, 1, 25), ("one per pilot", 8, 1, 30),
                  ("one per pilot", 8, 1, 35), ("alone", 1, 4, 35)]


def learning(quick):
    table = {}
    for scene, users, groups, snr in LEARNING_CASES:
        for shift in range(1, 9):
            warm = (2 if quick else 4) * 2 ** shift + (50 if quick else 100)
            evaluate = (8 if quick else 24) * (2 if groups == 1 else 1)
            for variant in LEARNING_VARIANTS:
                for rule in ("dithered", "truncating"):
                    table[scene, snr, shift, variant.name, rule] = \
                        learn_run(variant, rule, shift, snr, users, groups, warm, evaluate)
    return table


def print_learning(table):
    for scene, _, _, snr in LEARNING_CASES:
        print(f"\nLearning, {scene}, {snr} dB: loss against float learning (dB), loss against exact"
              " covariances (dB), diagonal offset (noise variances) [pivot clamps]")
        for variant in LEARNING_VARIANTS:
            for rule in ("dithered", "truncating"):
                print(f"{variant.name}, {rule}:")
                for shift in range(1, 9):
                    loss, exact, offset, clamps = table[scene, snr, shift, variant.name, rule]
                    note = f" [{clamps}]" if clamps else ""
                    print(f"   s={shift}: {loss:7.2f} {exact:7.2f} {offset:+8.2f}{note}")


# DR-1: two users on one pilot after learning alone

def dr1(quick):
    shift = 4
    warm = 150 if quick else 400
    evaluate = 16 if quick else 64
    out = {}
    for snr in (10, 20, 30):
        for variant in LEARNING_VARIANTS:
            rng = np.random.default_rng([SEED, 1, snr])
            power, noise = user_power(3, snr)
            people = [channel.User([(np.radians(angle), np.radians(4.0), 1.0)]) for angle in (-35, 15, 50)]
            sig, subtracted = variant.noise_values(noise)
            dither = covariance.DITHER_SEED
            learned = None
            learned_float = None

            # A, B and the interferer X each alone on pilots 1, 2 and 3
            for slot in range(warm):
                y, average, _ = observe([(p + 1, person, power) for p, person in enumerate(people)], noise, rng)
                targets = [covariance.sample(y[p + 1], subtracted, variant.sample_shift)[0] for p in range(3)]
                samples = np.array([np.einsum("si,sj->ij", average[p + 1], average[p + 1].conj()) / 32
                                    - noise * np.eye(8) for p in range(3)])
                if learned is None:
                    learned, learned_float = targets, samples
                    continue
                for p in range(3):
                    learned[p], dither = covariance.learn(learned[p], targets[p], shift, dither)
                learned_float = learned_float + (samples - learned_float) / 2 ** shift

            # all three on pilot 0, A and B served
            errors = {"fixed": 0.0, "float": 0.0, "exact": 0.0}
            clamps = 0
            saturated = 0
            members = stack(learned)
            exact = [person.covariance * power for person in people]
            for slot in range(evaluate):
                y, average, draws = observe([(0, person, power) for person in people], noise, rng)
                grouped = Complex(members.re[None], members.im[None])
                served = Complex(members.re[None, :2], members.im[None, :2])
                yy = Complex(y.re[0][None], y.im[0][None])
                h, count, sat_count = fixed_estimates(variant, grouped, served, sig, yy)
                clamps += count
                saturated += sat_count
                h_float = reference.mmse(list(learned_float[:2]), list(learned_float), noise, average[0])
                h_exact = reference.mmse(exact[:2], exact, noise, average[0])
                for k in range(2):
                    errors["fixed"] += np.sum(np.abs(h[k, 0] - draws[k]) ** 2)
                    errors["float"] += np.sum(np.abs(h_float[k] - draws[k]) ** 2)
                    errors["exact"] += np.sum(np.abs(h_exact[k] - draws[k]) ** 2)
                power_total = sum(np.sum(np.abs(draws[k]) ** 2) for k in range(2))
                errors.setdefault("power", 0.0)
                errors["power"] += power_total
            out[snr, variant.name] = (decibels(errors["exact"] / errors["power"]),
                                      decibels(errors["float"] / errors["power"]),
                                      decibels(errors["fixed"] / errors["power"]), clamps, saturated)
    return out


def print_dr1(out):
    print("\nDR-1: NMSE (dB) of A and B on one pilot with the interferer, after learning alone (s = 4)")
    print("SNR  variant                      exact R   float learned   fixed learned   clamps  saturated")
    for (snr, name), (exact, learned, fixed, clamps, saturated) in out.items():
        print(f"{snr:>3}  {name:<27} {exact:8.2f} {learned:15.2f} {fixed:15.2f} {clamps:8d} {saturated:10d}")


# DR-7: no noise floor from software and a rank-1 covariance

class Steady(channel.User):
    """A plane wave of constant amplitude, so a full-scale level never clips."""

    def draw(self, rng, count):
        phase = np.exp(2j * np.pi * rng.uniform())
        return np.repeat(channel.steering(self.clusters[0][0])[None] * phase, count, axis=0)


def dr7(quick):
    rng = np.random.default_rng([SEED, 7])
    drops = 32 if quick else 128
    out = {}
    for variant, diagonal in ((CHAPTER, 1024), (CHAPTER, 12000), (FILTER, 16384), (FILTER, 30000)):
        clamps = 0
        saturated = 0
        errors = 0.0
        errors_float = 0.0
        total = 0.0
        for _ in range(drops):
            sight = Steady([(np.radians(rng.uniform(-60, 60)), 0.0, 1.0)])
            power = diagonal * variant.unit
            noise = power / 10 ** 5.0
            y, average, draws = observe([(0, sight, power)], noise, rng)
            entries, _ = quantize(sight.covariance * power, variant.unit)
            sig, raised = covariance.noise_floor(0)
            grouped = Complex(entries.re[None, None], entries.im[None, None])
            yy = Complex(y.re[0][None], y.im[0][None])
            h, count, sat_count = fixed_estimates(variant, grouped, grouped, sig, yy)
            clamps += count
            saturated += sat_count
            r = sight.covariance * power
            errors += np.sum(np.abs(h[0, 0] - draws[0]) ** 2)
            errors_float += np.sum(np.abs(reference.mmse([r], [r], noise, average[0])[0] - draws[0]) ** 2)
            total += np.sum(np.abs(draws[0]) ** 2)
        out[variant.name, diagonal] = (drops, clamps, saturated, raised,
                                       decibels(errors / total), decibels(errors_float / total))
    return out


def print_dr7(out):
    print("\nDR-7: SIGMA2 = 0, rank-1 covariance, 50 dB SNR")
    print("variant                      diagonal  drops  clamped  saturated  ERR_SIGMA  NMSE fixed  NMSE float")
    for (name, diagonal), (drops, clamps, saturated, raised, fixed, floating) in out.items():
        print(f"{name:<27} {diagonal:>9} {drops:>6} {clamps:>8} {saturated:>10} {str(raised):>10}"
              f" {fixed:11.2f} {floating:11.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("parts", nargs="*", default=["dr2", "workload", "learning", "dr1", "dr7"])
    parser.add_argument("--quick", action="store_true", help="fewer slots, for a smoke run")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the workload part")
    args = parser.parse_args()
    start = time.time()
    print(f"settings: N_RE {despreader.subband_length(NRE)}, RE input {INPUT_RMS:.0f} rms per part,"
          f" seed {SEED:#x}, quick {args.quick}")
    if "dr2" in args.parts:
        print_dr2(*dr2(16 if args.quick else 64))
    if "workload" in args.parts:
        print_workload(*workload(args.quick, args.jobs))
    if "learning" in args.parts:
        print_learning(learning(args.quick))
    if "dr1" in args.parts:
        print_dr1(dr1(args.quick))
    if "dr7" in args.parts:
        print_dr7(dr7(args.quick))
    print(f"\n{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
