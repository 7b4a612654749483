import argparse
import sys
from collections import defaultdict

BEAMS = 32
SLOT_FLOOR = 9
COLUMN_SPACING = 7
WORD_LATENCY = 2
BREAKS = ["rotation", "x", "cell", "column", "boundary", "lanes", "ports", "prefix"]


class Timing:
    def __init__(self, lanes, boundary_latency, lane_latency, broken):
        self.lanes = lanes
        self.ports = (lanes + 1) // 2
        self.boundary = boundary_latency
        self.lane = lane_latency
        self.loop = lane_latency + 2
        self.broken = broken
        self.spacing = COLUMN_SPACING


def first_column(row):
    return 1 if row <= BEAMS else row - BEAMS


class Schedule:
    def __init__(self, timing):
        self.timing = timing
        self.boundary = {}
        self.tasks = {}
        self.words = {}
        self.reads = defaultdict(int)
        self.writes = defaultdict(int)
        self.lane_inputs = defaultdict(int)
        self.prefix_reads = defaultdict(int)
        self.boundary_use = defaultdict(int)
        self.job_end = {}

    def fits(self, start, count, lanes):
        t = self.timing
        ports = t.ports if t.broken not in ("ports", "lanes") else 99
        if self.reads[start] + count > ports or self.writes[start + t.lane + 1] + count > ports:
            return False
        limit = t.lanes if t.broken != "lanes" else 99
        return all(self.lane_inputs[cycle] + used <= limit for cycle, used in lanes)

    def take(self, start, count, lanes):
        self.reads[start] += count
        self.writes[start + self.timing.lane + 1] += count
        for cycle, used in lanes:
            self.lane_inputs[cycle] += used


# evaluation

def evaluation(users, jobs, timing):
    schedule = Schedule(timing)
    offset = 31 + users
    slots = defaultdict(list)
    for job in range(jobs):
        for row in range(1, BEAMS + users + 1):
            for column in range(first_column(row), users + 1):
                slots[offset * job + row + 2 * (column - 1)].append((job, row, column))
    last = max(slots)

    start = 0
    windows = {}
    overruns = 0
    for slot in range(0, last + 1):
        windows[slot] = start

        # boundary ops of the next slot, column i at offset i - 1 of the window
        following = slots.get(slot + 1, [])
        taken = set()
        for step in following:
            q = step[2] - 1
            if timing.broken == "column" and slot % 2:
                q = users - step[2]
            while q in taken and timing.broken != "boundary":
                q += 1
            taken.add(q)
            schedule.boundary[step] = start + q
            schedule.boundary_use[start + q] += 1

        # lane work of this slot, the x-producing cell of every step first
        steps = slots.get(slot, [])
        firsts = sorted(((j, r, c, c + 1) for j, r, c in steps if c < users), key=lambda task: task[2])
        rest = sorted(((j, r, c, k) for j, r, c in steps for k in range(c + 2, users + 1)),
                      key=lambda task: (task[2], task[3]))
        if timing.broken == "cell" and slot % 2:
            rest.reverse()
        cells = len(firsts) + len(rest)
        planned = max(SLOT_FLOOR, -(-2 * cells // timing.lanes))
        finish = start
        for task in firsts + rest:
            job, row, column, other = task
            earliest = max(start, schedule.boundary[(job, row, column)] + timing.boundary)
            if timing.broken == "rotation":
                earliest = start
            if timing.broken == "x" and other == column + 1:
                earliest += 4
            cycle = earliest
            while not schedule.fits(cycle, 1, ((cycle + 1, 1), (cycle + 2, 1))):
                cycle += 1
            schedule.take(cycle, 1, ((cycle + 1, 1), (cycle + 2, 1)))
            schedule.tasks[task] = cycle
            finish = max(finish, cycle + 1)
        length = max(planned, finish - start, max(taken, default=0) + 1)
        if timing.broken == "x":
            length = planned
        if length > planned:
            overruns += 1
        start += length

    for job in range(jobs):
        schedule.job_end[job] = max(cycle for (j, _, _), cycle in schedule.boundary.items() if j == job)
    return schedule, overruns


def check_evaluation(schedule, users):
    t = schedule.timing
    failures = defaultdict(list)
    x_ready = {}
    for (job, row, column, other), cycle in schedule.tasks.items():
        x_ready[(job, row, column, other)] = cycle + t.lane + 3

    for (job, row, column, other), cycle in schedule.tasks.items():
        if cycle < schedule.boundary[(job, row, column)] + t.boundary:
            failures["rotation"].append((job, row, column, other))
        if column > first_column(row) and cycle < x_ready[(job, row, column - 1, other)]:
            failures["x"].append((job, row, column, other))
    for (job, row, column), cycle in schedule.boundary.items():
        if column > first_column(row) and cycle < x_ready[(job, row, column - 1, column)]:
            failures["x"].append((job, row, column))

    # cells are shared by consecutive jobs, boundary state is not
    by_cell = defaultdict(list)
    for (job, row, column, other), cycle in schedule.tasks.items():
        by_cell[(column, other)].append(((job, row), cycle))
    for cell, updates in by_cell.items():
        updates.sort()
        for (_, before), (_, after) in zip(updates, updates[1:]):
            if after < before + t.loop:
                failures["cell"].append(cell)

    by_column = defaultdict(list)
    for (job, row, column), cycle in schedule.boundary.items():
        by_column[(job, column)].append((row, cycle))
    for key, ops in by_column.items():
        ops.sort()
        for (_, before), (_, after) in zip(ops, ops[1:]):
            if after < before + COLUMN_SPACING:
                failures["column"].append(key)

    check_resources(schedule, failures)
    return failures


# extension

class Job:
    def __init__(self, number, prefix_users, candidates):
        self.number = number
        self.parity = number % 2
        self.prefix_users = prefix_users
        self.candidates = candidates
        self.rows = BEAMS + prefix_users + 1
        steps = [(row, column) for row in range(1, self.rows)
                 for column in range(first_column(row), prefix_users + 1)]
        self.words = sorted(steps, key=lambda step: (step[0] + 2 * (step[1] - 1), step[1]))
        self.next_word = 0
        self.result_words = 4
        self.next_row = {candidate: 1 for candidate in range(candidates)}
        self.last_op = {candidate: -COLUMN_SPACING for candidate in range(candidates)}
        self.row_done = {}

    def finished(self):
        return (self.next_word == len(self.words) and self.result_words == 0
                and all(row > self.rows for row in self.next_row.values()))


def extension(prefixes, candidates, timing):
    schedule = Schedule(timing)
    pending = [Job(n, p, candidates) for n, p in enumerate(prefixes)]
    flight = []
    cell_free = defaultdict(int)
    cycle = 0
    while pending or flight:
        while pending and len(flight) < 2:
            flight.append(pending.pop(0))

        # prefix read port, older job first
        issued = 0
        for job in flight:
            if issued and timing.broken != "prefix":
                break
            if job.next_word == len(job.words):
                continue
            row, column = job.words[job.next_word]
            start = cycle + WORD_LATENCY
            if timing.broken == "rotation":
                start = cycle
            ready = start
            for candidate in range(job.candidates):
                if column > first_column(row):
                    ready = max(ready, job.row_done[(row, column - 1, candidate)])
                ready = max(ready, cell_free[(job.parity, candidate, column)])
            if ready > start:
                continue

            # three lanes take one candidate a cycle, holding the word for the second
            group = job.candidates if timing.lanes >= 4 else 1
            starts = [start + n // group for n in range(job.candidates)]
            if not all(schedule.fits(s, group, ((s + 1, 2 * group),)) for s in set(starts)):
                continue
            for s in set(starts):
                schedule.take(s, group, ((s + 1, 2 * group),))
            schedule.prefix_reads[cycle] += 1
            schedule.words[(job.number, row, column)] = cycle
            loop = timing.loop if timing.broken != "cell" else 2
            x_latency = timing.lane + 2 if timing.broken != "x" else 1
            for candidate, s in enumerate(starts):
                schedule.tasks[(job.number, row, column, candidate)] = s
                cell_free[(job.parity, candidate, column)] = s + loop
                job.row_done[(row, column, candidate)] = s + x_latency
            job.next_word += 1
            issued += 1
        if not issued:
            for job in flight:
                if job.next_word == len(job.words) and job.result_words:
                    job.result_words -= 1
                    schedule.prefix_reads[cycle] += 1
                    break

        # boundary unit, one op a cycle
        used = 0
        for job in flight:
            for candidate in range(job.candidates):
                row = job.next_row[candidate]
                if row > job.rows or (used and timing.broken != "boundary"):
                    continue
                last = job.prefix_users if row <= BEAMS + job.prefix_users else None
                if last is not None and job.row_done.get((row, last, candidate), cycle + 1) > cycle:
                    continue
                spacing = timing.spacing if timing.broken != "column" else 3
                if cycle < job.last_op[candidate] + spacing:
                    continue
                schedule.boundary[(job.number, row, candidate)] = cycle
                schedule.boundary_use[cycle] += 1
                job.last_op[candidate] = cycle
                job.next_row[candidate] += 1
                used += 1

        for job in list(flight):
            if job.finished():
                schedule.job_end[job.number] = cycle
                flight.remove(job)
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("extension schedule does not finish")
    return schedule


def check_extension(schedule, prefixes, candidates):
    t = schedule.timing
    failures = defaultdict(list)
    for (job, row, column, candidate), cycle in schedule.tasks.items():
        p = prefixes[job]
        if cycle < schedule.words[(job, row, column)] + WORD_LATENCY:
            failures["rotation"].append((job, row, column))
        if column > first_column(row):
            if cycle < schedule.tasks[(job, row, column - 1, candidate)] + t.lane + 2:
                failures["x"].append((job, row, column, candidate))
    for (job, row, candidate), cycle in schedule.boundary.items():
        p = prefixes[job]
        if row <= BEAMS + p and cycle < schedule.tasks[(job, row, p, candidate)] + t.lane + 2:
            failures["x"].append((job, row, candidate))

    by_cell = defaultdict(list)
    for (job, row, column, candidate), cycle in schedule.tasks.items():
        by_cell[(job % 2, candidate, column)].append(((job, row), cycle))
    for cell, updates in by_cell.items():
        updates.sort()
        for (_, before), (_, after) in zip(updates, updates[1:]):
            if after < before + t.loop:
                failures["cell"].append(cell)

    by_column = defaultdict(list)
    for (job, row, candidate), cycle in schedule.boundary.items():
        by_column[(job, candidate)].append((row, cycle))
    for key, ops in by_column.items():
        ops.sort()
        for (_, before), (_, after) in zip(ops, ops[1:]):
            if after < before + COLUMN_SPACING:
                failures["column"].append(key)

    for cycle, count in schedule.prefix_reads.items():
        if count > 1:
            failures["prefix"].append(cycle)
    check_resources(schedule, failures)
    return failures


def closest_column(schedule):
    by_column = defaultdict(list)
    for (job, row, candidate), cycle in schedule.boundary.items():
        by_column[(job, candidate)].append(cycle)
    return min(b - a for ops in by_column.values() for a, b in zip(sorted(ops), sorted(ops)[1:]))


def check_resources(schedule, failures):
    t = schedule.timing
    for cycle, count in schedule.boundary_use.items():
        if count > 1:
            failures["boundary"].append(cycle)
    for cycle, count in schedule.lane_inputs.items():
        if count > t.lanes:
            failures["lanes"].append(cycle)
    for table in (schedule.reads, schedule.writes):
        for cycle, count in table.items():
            if count > t.ports:
                failures["ports"].append(cycle)


# report

def steady_state(schedule):
    # pairs of jobs can finish together, so measure over an even number of jobs
    ends = [schedule.job_end[job] for job in sorted(schedule.job_end)]
    first = len(ends) // 4 & ~1
    last = first + ((len(ends) - 1 - len(ends) // 4 - first) & ~1)
    return (ends[last] - ends[first]) / (last - first)


def report(name, failures, figure, limit=None):
    status = "ok" if not failures else "FAIL " + ", ".join(
        "%s (%d)" % (key, len(value)) for key, value in sorted(failures.items()))
    bound = "" if limit is None else "  limit %d" % limit
    print("%-44s %8.1f cycles/job%s  %s" % (name, figure, bound, status))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--boundary-latency", type=int, default=10)
    parser.add_argument("--lane-latency", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=16)
    parser.add_argument("--break", dest="broken", choices=BREAKS)
    args = parser.parse_args()
    timing = Timing(args.lanes, args.boundary_latency, args.lane_latency, args.broken)
    print("lanes %d, cell file ports %d, boundary latency %d, lane latency %d, lane loop %d%s"
          % (timing.lanes, timing.ports, timing.boundary, timing.lane, timing.loop,
             ", broken: " + args.broken if args.broken else ""))

    good = True
    schedule, overruns = evaluation(8, args.jobs, timing)
    good &= report("evaluate, 8 users", check_evaluation(schedule, 8), steady_state(schedule), 550)
    print("  slots stretched past max(9, lane work) to wait for a rotation: %.1f a job" % (overruns / args.jobs))

    for users in (1, 4, 6):
        schedule, _ = evaluation(users, args.jobs, timing)
        good &= report("evaluate, %d users" % users, check_evaluation(schedule, users), steady_state(schedule))

    prefixes = [7] * args.jobs
    schedule = extension(prefixes, 2, timing)
    good &= report("extend, 7-user prefixes, two candidates", check_extension(schedule, prefixes, 2),
                   steady_state(schedule), 286)
    schedule = extension(prefixes, 1, timing)
    good &= report("extend, 7-user prefixes, one candidate", check_extension(schedule, prefixes, 1),
                   steady_state(schedule))

    for p in range(1, 6):
        prefixes = [p] * args.jobs
        schedule = extension(prefixes, 2, timing)
        good &= report("extend, %d-user prefixes, two candidates" % p, check_extension(schedule, prefixes, 2),
                       steady_state(schedule))
        free = Timing(timing.lanes, timing.boundary, timing.lane, None)
        free.spacing = 1
        print("  closest boundary ops of one column %d cycles, %d without the spacing rule"
              % (closest_column(schedule), closest_column(extension(prefixes, 2, free))))
    prefixes = [1, 2, 3, 4, 5] * 4
    schedule = extension(prefixes, 2, timing)
    good &= report("extend, prefixes 1 to 5 mixed", check_extension(schedule, prefixes, 2), steady_state(schedule))

    print("SCHEDULE PASS" if good else "SCHEDULE FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
