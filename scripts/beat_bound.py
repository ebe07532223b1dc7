import itertools

BEATS = 54
BANKS = 4
SLOT = 4
WRITES = 40


# READER
# Beat 0 is read at cycle 0. A read is held in a cycle in which a write
# takes its bank, and it is tried again in the next cycle.
def span(writes):
    index = 0
    cycle = 0
    first = None
    while True:
        if writes.get(cycle) == index % BANKS:
            cycle += 1
            continue
        if first is None:
            first = cycle
        if index == BEATS - 1:
            return cycle + 1 - first
        index += 1
        cycle += 1


# WRITER
# A step is the cycles since the previous write and the bank step. The
# first write falls before beat 0, at every phase and bank.
def worst(steps):
    result = 0
    for start in range(-10 * SLOT, -9 * SLOT):
        for bank in range(BANKS):
            cycle = start
            writes = {cycle: bank}
            for spacing, bank_step in steps:
                cycle += spacing
                bank = (bank + bank_step) % BANKS
                writes[cycle] = bank
            result = max(result, span(writes))
    return result


def pattern(position, breaks):
    steps = [(SLOT, 1)] * WRITES
    steps[position:position + len(breaks)] = breaks
    return steps[:WRITES]


def worst_over(break_lists):
    return max(worst(pattern(position, breaks))
               for position in range(WRITES)
               for breaks in break_lists)


# CASES
spacings = range(SLOT, 3 * SLOT)
restarts = [(spacing, 1) for spacing in spacings] \
    + [(spacing, -1) for spacing in spacings] \
    + [(spacing, step) for spacing in spacings if spacing >= 2 * SLOT for step in range(BANKS)]

print("%-62s %s" % ("LL writes", "longest CCE, cycles"))
print("%-62s %d" % ("one every four cycles on consecutive banks", worst(pattern(0, []))))
print("%-62s %d" % ("one restart (bundle start, next CCE, after a marker)",
                    worst_over([[restart] for restart in restarts])))

for silence in range(SLOT, 3 * SLOT + 1):
    paced_ends = []
    for first, second in itertools.product(spacings, repeat=2):
        for extra, step in itertools.product(range(BANKS), range(BANKS)):
            paced_ends.append([(first, 1), (second, 1), (silence + extra, step)])
    print("%-62s %d" % ("two late bundle-end REs, next write %d or more cycles later" % silence,
                        worst_over(paced_ends)))
