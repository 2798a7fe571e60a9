#!/usr/bin/env python3
"""Generator of the vector cases in tests/cases/; every file there is written by this script.

Run `python3 model/gen_cases.py` from the repository root to rewrite all
cases, or name some cases to rewrite only those. The output is
deterministic. Each case folder holds meta.hex, ahb.hex, pil.hex, est.hex
and rd.hex in the formats below, plain hex for $readmemh:

meta.hex  slots, AHB writes, pilot beats, estimate beats, AHB reads,
          N_RE of the first slot, throughput slot (FFFFFFFF for none)
ahb.hex   {slot[31:0], addr[31:0], data[31:0]}, done before slot `slot`
pil.hex   {tlast, tuser[15:0], tdata[255:0]} in send order
est.hex   {tuser[31:0], tdata[255:0]} by GROUP, each group in its own order
rd.hex    {addr[31:0], data[31:0]} read after the last slot

The cases:

workload    N_RE 16, 16 users on 8 pilots (covariances p and p+8 on pilot
            p) and 4 interferers in all eight
            partitions, with only the interferers loaded. In the first
            slot the first user of each pilot sends alone and its
            covariance learns one step (s = 2) from zero, in the second
            slot the second user does the same, so every covariance
            differs. These two slots serve no one. The third slot has
            everyone and measures throughput. All 20 covariances learn in
            it (s = 4), so it ends with the update of all eight pilots.
workload64  N_RE 64 and nothing loaded: the first user of each pilot
            sends alone in the first slot, which serves no one, and all 20
            covariances restart from it, so those of one pilot are equal
            in the second, which has everyone, learns on all 20
            covariances like the third slot of workload, and is held to
            the cycle limit. There SIGMA2 is 0x7FFF, far above the noise,
            so that every Q is normalized (eQ = 1), which no other case
            reaches. A larger SIGMA2 would saturate the sample covariance
            that the partition forms even with no learning.
random      three slots with random N_RE, seeds, maps and noise variance,
            learning and restarts on (two covariances of one pilot learn
            in the second slot), settings changed and committed between
            slots, the last slot reuses the active set
regs        covariance loads and read-back, shadow and active registers,
            one short slot that learns and restarts
learn       two users learn alone on pilots 1 and 2 (restart, then learn),
            then share pilot 0 with a loaded interferer
clamp       SIGMA2 = 0 with a full-scale rank-1 covariance in partition 0,
            a covariance with a negative diagonal in partition 1 and one
            whose first pivot clamps under a column of large entries in
            partition 2, so pivots clamp (ERR_PIVOT in all three, ERR_SAT
            in partitions 1 and 2) and every partition sets ERR_SIGMA
highsnr     one rank-1 user alone at 35 dB per-antenna SNR
resync      the source joins in the middle of a slot after rst_n: the tail
            of that slot comes first and is discarded, so only the next
            complete slot makes estimates. Each pilot p also has two
            members that hold 16384 at diagonal element p alone, so only
            their sum normalizes Q (eQ = 1).

In every case the bench starts from reset. The writes of slot k are issued
after the pilots of slot k-1 have been sent. In resync, rst_n is pulsed,
the writes of slot 0 are done, then every beat of pil.hex is sent.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import covariance
import despreader
import partition
import source
import top
from partition import cov_setting, slot_setting
from top import Top, broadcast, window

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
R_UNIT = 2.0 ** 15
NO_SLOT = 0xFFFFFFFF


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.top = Top()
        self.writes = []
        self.beats = []
        self.estimates = [[] for _ in range(top.GROUPS)]
        self.reads = []
        self.slots = 0
        self.first_nre = None
        self.throughput_slot = NO_SLOT

    # register port

    def write(self, address, data):
        if self.top.write(address, data) != "OKAY":
            raise AssertionError(f"{self.name}: write {address:#x} not accepted")
        self.writes.append((self.slots, address, data))

    def settings(self, nre, shift, seed, sigma2, covs):
        self.write(broadcast(partition.SHD_SLOT), slot_setting(nre, shift))
        self.write(broadcast(partition.SHD_SEED), seed)
        for c, value in covs.items():
            self.write(broadcast(partition.SHD_COV + c), value)
        self.write(top.SIGMA2, sigma2)
        self.write(top.COMMIT, 1)

    def load(self, group, c, matrix):
        """Write a covariance (8x8, R units) into matrix c of a partition."""
        for e, (i, j) in enumerate(covariance.UPPER):
            re = int(np.round(matrix[i, j].real))
            im = 0 if i == j else int(np.round(matrix[i, j].imag))
            word = (re & 0xFFFF) | (im & 0xFFFF) << 16
            self.write(window(group, partition.MATRIX + 64 * c + e), word)

    def read(self, address):
        self.reads.append((address, self.top.read(address)))

    # pilot stream

    def upcoming(self):
        """NRE and SEED that the next slot will use."""
        settings = self.top.partitions[0].shadow if self.top.commit_pending else self.top.partitions[0].active
        return settings.nre, settings.seed

    def slot(self, scenes, noise, order=None, skip=0, complete=True, nre=None, seed=None):
        """Send one slot. scenes[g] lists (pilot, user, power) of group g."""
        if nre is None:
            nre, seed = self.upcoming()
        groups = []
        for group in range(top.GROUPS):
            channels, _ = source.pilot_channels(scenes[group], self.rng)
            beats, _, _ = source.observe(channels, noise, self.rng, nre, seed)
            groups.append(beats)
        for tlast, tuser, tdata in source.stream(groups, nre, order, skip):
            self.beats.append((tlast, tuser, tdata))
            for group, out_tuser, out_tdata, _ in self.top.beat(tdata, tuser, tlast):
                self.estimates[group].append((out_tuser, out_tdata))
        if complete:
            if self.first_nre is None:
                self.first_nre = nre
            self.slots += 1

    # output

    def survey(self):
        """The first entry of every covariance in every partition, which
        shows a covariance that changed without its LEARN or RESTART flag."""
        for group in range(top.GROUPS):
            for c in range(covariance.COVARIANCES):
                self.read(window(group, partition.MATRIX + 64 * c))

    def status_reads(self):
        self.read(top.STATUS)
        self.read(top.SLOT_COUNT)
        for group in range(top.GROUPS):
            self.read(window(group, partition.STATUS))

    def save(self):
        hazards = sorted(set(self.top.hazards))
        if hazards:
            raise AssertionError(f"{self.name}: result rests on an open point: {hazards}")
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        estimates = [beat for group in self.estimates for beat in group]
        meta = [self.slots, len(self.writes), len(self.beats), len(estimates), len(self.reads),
                despreader.subband_length(self.first_nre), self.throughput_slot]
        lines = {
            "meta.hex": [f"{value:08x}" for value in meta],
            "ahb.hex": [f"{slot:08x}{address:08x}{data:08x}" for slot, address, data in self.writes],
            "pil.hex": [f"{int(tlast) << 272 | tuser << 256 | tdata:069x}" for tlast, tuser, tdata in self.beats],
            "est.hex": [f"{tuser << 256 | tdata:072x}" for tuser, tdata in estimates],
            "rd.hex": [f"{address:08x}{data:08x}" for address, data in self.reads],
        }
        for name, text in lines.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("// Generated by model/gen_cases.py (make cases); do not edit\n")
                handle.write("".join(line + "\n" for line in text))
        print(f"{self.name}: {self.slots} slots, {len(self.writes)} writes, {len(self.beats)} beats, "
              f"{len(estimates)} estimates, {len(self.reads)} reads")


def idle_pilots(covs, offset):
    """covs with every unused covariance naming pilot (c + offset) mod 8, with
    no flags. A covariance that neither learns nor restarts must keep its
    value whatever pilot it names. The cases use the offsets 0 to 7, so a
    covariance that no case uses names every pilot once."""
    spread = {c: (c + offset) % 8 for c in range(covariance.COVARIANCES) if c not in covs}
    return {**covs, **spread}


def r_units(user, power):
    return user.covariance * power / R_UNIT


def sigma2_setting(noise):
    return max(covariance.SIGMA_FLOOR, int(round(noise / R_UNIT)))


def level(rms, transmitters, nre, snr_db):
    """Mean |h_a|^2 of each of `transmitters` equal users when the pilot REs
    have a per-part rms of `rms` at the given per-antenna SNR of y, and the
    noise variance of y."""
    length = despreader.subband_length(nre)
    power = rms ** 2 / (transmitters + length / 10 ** (snr_db / 10))
    return power, power / 10 ** (snr_db / 10)


# cases

def workload(name, nre, seed, rounds, step, sigma2_last=None, surveyed=False):
    """rounds gives, for each slot ahead of the measured one, the users that
    send in it and the covariances that learn (step "learn", one step from
    zero with s = 2) or restart (step "restart") from it. What no round
    learns is loaded. Every covariance learns in the measured slot, after
    its estimates, so the slot's length includes the update of all eight
    pilots."""
    case = Case(name, seed)
    power, noise = level(5800, 20, nre, 20.0)
    sigma2 = sigma2_setting(noise)
    learned = {c for _, learners in rounds for c in learners}

    # users p and p+8 on pilot p, interferer i on pilot 2i. Neighbouring
    # covariance indices name other pilots, so a covariance that takes its
    # neighbour's settings shows.
    covs = {c: cov_setting(c % 8, member=True, serve=True, user=c) for c in range(16)}
    covs.update({16 + i: cov_setting(2 * i, member=True) for i in range(4)})
    scenes = []
    for group in range(top.GROUPS):
        scene = []
        for c in range(20):
            user = channel.random_user(case.rng)
            gain = power * 10 ** (case.rng.uniform(-3, 3) / 10)
            scene.append((covs[c] & 7, user, gain))
            if c not in learned:
                case.load(group, c, r_units(user, gain))
        scenes.append(scene)

    # The learning slots serve no one, which keeps them short. One slot's
    # sample covariance is noisy, and a restart or a step with s = 1 beside
    # other covariances saturates estimates of the measured slot for most
    # seeds, so the workload learns with s = 2.
    for senders, learners in rounds:
        settings = {c: value & ~cov_setting(0, serve=True) | (cov_setting(0, **{step: True}) if c in learners else 0)
                    for c, value in covs.items()}
        case.settings(nre, 2, 0x2C1B, sigma2, settings)
        case.slot([[scene[c] for c in senders] for scene in scenes], noise)
    learning = {c: value | cov_setting(0, learn=True) for c, value in covs.items()}
    case.settings(nre, 4, 0x2C1B, sigma2 if sigma2_last is None else sigma2_last, learning)
    case.slot(scenes, noise)
    case.throughput_slot = len(rounds)

    case.status_reads()
    if surveyed:
        case.survey()
    for e in range(covariance.ENTRIES):
        case.read(window(0, partition.MATRIX + 64 * 20 + e))
    for c in (0, 1):
        for e in range(covariance.ENTRIES):
            case.read(window(5, partition.MATRIX + 64 * c + e))
    case.save()


def regs():
    case = Case("regs", 11)
    power, noise = level(5800, 2, 0, 25.0)
    users = {c: channel.random_user(case.rng) for c in (0, 1, 19)}
    pilots = {0: 0, 1: 3, 19: 3}
    covs = {
        0: cov_setting(0, member=True, serve=True, user=5, learn=True),
        1: cov_setting(3, member=True, serve=True, user=9),
        19: cov_setting(3, member=True, restart=True),
    }

    # loads in two partitions only
    case.load(0, 0, r_units(users[0], power))
    case.load(0, 1, r_units(users[1], power))
    case.load(0, 19, r_units(users[19], power / 2))
    case.load(7, 1, r_units(users[1], power))
    case.settings(0, 3, 0x5A5A, sigma2_setting(noise), idle_pilots(covs, 3))

    scenes = [[(pilots[c], users[c], power / (2 if c == 19 else 1)) for c in (0, 1, 19)]
              for _ in range(top.GROUPS)]
    case.slot(scenes, noise)

    # top registers
    case.status_reads()
    case.survey()
    for address in (top.ID, top.SIGMA2, 0x00024, 0x02000, 0x28000):
        case.read(address)

    # partition registers, shadow and active
    for group in (0, 7):
        for address in (partition.SHD_SLOT, partition.SHD_SEED, partition.SHD_SIGMA2,
                        partition.ACT_SLOT, partition.ACT_SEED, partition.ACT_SIGMA2,
                        partition.SHD_COV + 0, partition.SHD_COV + 1, partition.ACT_COV + 19,
                        partition.ACT_COV + 2, 0x010):
            case.read(window(group, address))
    case.read(broadcast(partition.SHD_COV + 1))
    case.read(broadcast(partition.ACT_SLOT))

    # covariances: learned (0), loaded and kept (1), restarted (19)
    for group, c in ((0, 0), (0, 1), (0, 19), (7, 1), (3, 0)):
        for e in range(covariance.ENTRIES):
            case.read(window(group, partition.MATRIX + 64 * c + e))

    # factors of pilots 0 and 3, and unlisted entries
    for group, p in ((0, 0), (0, 3), (7, 3)):
        for e in range(covariance.ENTRIES):
            case.read(window(group, partition.MATRIX + 64 * (20 + p) + e))
    case.read(window(0, partition.MATRIX + 64 * 1 + 36))
    case.read(window(0, partition.MATRIX + 64 * 28))
    case.save()


def random_case():
    case = Case("random", 5)
    rng = case.rng
    users = [channel.random_user(rng) for _ in range(8)]
    interferer = channel.random_user(rng)
    power, _ = level(5000, 9, 2, 30.0)

    # interferer 12 on pilot 7, loaded in partitions 2 and 5 only
    for group in (2, 5):
        case.load(group, 12, r_units(interferer, power))

    # per slot: pilot of each user, and the users that learn or restart
    maps = [
        ([0, 1, 2, 3, 4, 5, 6, 6], "restart", {0, 1, 2, 3, 4, 5}),
        ([7, 2, 1, 3, 4, 5, 0, 6], "learn", {0, 1, 2, 3, 4, 5, 6, 7}),
    ]
    for index, (pilots, mode, learners) in enumerate(maps):
        nre = int(rng.integers(0, 3))
        shift = int(rng.integers(1, 9))
        seed = 0 if index == 0 else int(rng.integers(1, 65536))
        power, noise = level(5000, 9, nre, float(rng.uniform(8, 14)))
        covs = {}
        for c in range(8):
            covs[c] = cov_setting(pilots[c], member=True, serve=True, user=c + 4,
                                  learn=mode == "learn" and c in learners,
                                  restart=mode == "restart" and c in learners)
        covs[12] = cov_setting(7, member=True, learn=mode == "learn")
        case.settings(nre, shift, seed, sigma2_setting(noise), idle_pilots(covs, 1 + index))
        scene = [(pilots[c], users[c], power * 10 ** (rng.uniform(-2, 2) / 10)) for c in range(8)]
        scene.append((7, interferer, power))
        order = [0] + list(rng.permutation(7) + 1)
        case.slot([scene] * top.GROUPS, noise, order=order)

    # third slot without a commit reuses the active set
    case.slot([scene] * top.GROUPS, noise)

    case.status_reads()
    case.survey()
    for group, c in ((0, 1), (4, 6), (2, 12)):
        for e in range(covariance.ENTRIES):
            case.read(window(group, partition.MATRIX + 64 * c + e))
    for e in range(covariance.ENTRIES):
        case.read(window(5, partition.MATRIX + 64 * 27 + e))
    case.read(window(3, partition.ACT_SLOT))
    case.read(window(3, partition.ACT_SEED))
    case.save()


def learn_case():
    case = Case("learn", 6)
    rng = case.rng
    first = channel.random_user(rng)
    second = channel.random_user(rng)
    interferer = channel.random_user(rng)
    power, noise = level(6000, 3, 0, 12.0)
    sigma2 = sigma2_setting(noise)

    for group in range(top.GROUPS):
        case.load(group, 2, r_units(interferer, power))

    # each user alone on its pilot: restart, then learn
    for flag in ("restart", "learn"):
        covs = {
            0: cov_setting(1, member=True, serve=True, user=1, **{flag: True}),
            1: cov_setting(2, member=True, serve=True, user=2, **{flag: True}),
            2: cov_setting(0, member=True),
        }
        case.settings(0, 0, 0x7E57, sigma2, idle_pilots(covs, 4 if flag == "restart" else 5))
        scene = [(1, first, power), (2, second, power), (0, interferer, power)]
        case.slot([scene] * top.GROUPS, noise)

    # both on pilot 0 with the interferer
    covs = {
        0: cov_setting(0, member=True, serve=True, user=1),
        1: cov_setting(0, member=True, serve=True, user=2),
        2: cov_setting(0, member=True),
    }
    case.settings(0, 0, 0x7E58, 2 * sigma2, idle_pilots(covs, 6))
    scene = [(0, first, power), (0, second, power), (0, interferer, power)]
    case.slot([scene] * top.GROUPS, noise)

    case.status_reads()
    case.survey()
    for group, c in ((0, 0), (0, 1), (6, 0)):
        for e in range(covariance.ENTRIES):
            case.read(window(group, partition.MATRIX + 64 * c + e))
    case.save()


def clamp_case():
    case = Case("clamp", 7)
    rng = case.rng
    sight = channel.line_of_sight(23.0)
    spread = channel.random_user(rng)

    # full-scale rank-1 covariance in partition 0
    case.load(0, 0, sight.covariance * 30000 / 8 * 8 / np.trace(sight.covariance).real)

    # partition 1: a valid covariance with one diagonal entry made negative
    broken = r_units(spread, 4.0e7)
    broken[5, 5] = -600
    case.load(1, 1, broken)

    # partition 2: the first pivot clamps under a column of large entries in
    # all four quadrants, so the factors saturate both ways in both parts.
    # Pilot 2 carries no signal, because the stream has no headroom left.
    steep = np.diag([-600.0] + [20000.0] * 7).astype(complex)
    for i, (re, im) in enumerate([(1, 1), (1, -1), (-1, 1), (-1, -1), (1, 1), (-1, 1), (1, -1)], 1):
        steep[0, i] = 20000 * complex(re, im)
        steep[i, 0] = np.conj(steep[0, i])
    case.load(2, 2, steep)

    covs = {
        0: cov_setting(0, member=True, serve=True, user=0),
        1: cov_setting(1, member=True, serve=True, user=1),
        2: cov_setting(2, member=True, serve=True, user=2),
    }
    case.settings(1, 1, 0x0C1A, 0, covs)
    scene = [(0, sight, 3.0e7), (1, spread, 4.0e7)]
    case.slot([scene] * top.GROUPS, 0.0)

    case.status_reads()
    for group, p in ((0, 0), (1, 1), (2, 2)):
        for e in range(covariance.ENTRIES):
            case.read(window(group, partition.MATRIX + 64 * (20 + p) + e))
    case.save()


def highsnr_case():
    case = Case("highsnr", 8)
    sight = channel.line_of_sight(-37.0)
    power, noise = level(5800, 1, 1, 35.0)
    for group in range(top.GROUPS):
        case.load(group, 0, r_units(sight, power))
    covs = {0: cov_setting(3, member=True, serve=True, user=7)}
    case.settings(1, 1, 0x35DB, sigma2_setting(noise), idle_pilots(covs, 7))
    case.slot([[(3, sight, power)]] * top.GROUPS, noise)

    case.status_reads()
    case.survey()
    for e in range(covariance.ENTRIES):
        case.read(window(4, partition.MATRIX + 64 * 23 + e))
    case.save()


def resync_case():
    case = Case("resync", 9)
    rng = case.rng
    users = [channel.random_user(rng) for _ in range(2)]
    power, noise = level(6000, 2, 0, 20.0)

    # after rst_n: covariances in partitions 0 and 3 only, the rest stay cleared
    for group in (0, 3):
        case.load(group, 0, r_units(users[0], power))
        case.load(group, 1, r_units(users[1], power))
    covs = {
        0: cov_setting(0, member=True, serve=True, user=0),
        1: cov_setting(4, member=True, serve=True, user=1),
    }

    # Two more members of each pilot p hold 16384 at diagonal element p
    # alone, in every partition. Only their sum lifts Q past 32767, so a
    # member or a diagonal element missed in the sums changes eQ.
    for p in range(8):
        for c in (2 + 2 * p, 3 + 2 * p):
            covs[c] = cov_setting(p, member=True)
            for group in range(top.GROUPS):
                case.write(window(group, partition.MATRIX + 64 * c + covariance.DIAGONAL[p]), 16384)
    case.settings(0, 1, 0x4E5C, sigma2_setting(noise), idle_pilots(covs, 0))
    scene = [(0, users[0], power), (4, users[1], power)]

    # tail of the slot that was running at reset, from group 3 of RE 125
    case.slot([scene] * top.GROUPS, noise, skip=125 * 8 + 3, complete=False, nre=0, seed=0x1111)
    case.slot([scene] * top.GROUPS, noise)

    case.status_reads()
    case.survey()
    for e in range(covariance.ENTRIES):
        case.read(window(5, partition.MATRIX + 64 * 0 + e))
    case.save()


BUILDERS = {
    "workload": lambda: workload("workload", 1, 2, [(range(8),) * 2, (range(8, 16),) * 2], "learn"),
    "workload64": lambda: workload("workload64", 7, 1, [(range(8), range(20))], "restart", 0x7FFF, True),
    "regs": regs,
    "random": random_case,
    "learn": learn_case,
    "clamp": clamp_case,
    "highsnr": highsnr_case,
    "resync": resync_case,
}


def main(names):
    for name in names or BUILDERS:
        BUILDERS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
