#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# solve_schedule.py
# Solve engine program generator and schedule checker
# -----------------------------------------------------------------------------
import argparse
import sys

# -----------------------------------------------------------------------------
# Machine
# -----------------------------------------------------------------------------
GRID           = 48
CONTEXTS       = 3
ENTRIES        = 32
LATENCY_LIMIT  = 120
LANE_WRITE     = 4
LANE_READY     = 5
ISQRT_WRITE    = 16
ISQRT_READY    = 17
ISQRT_MULTIPLY = (3, 5, 7, 9, 11, 13)
LANE_END       = 5
ISQRT_END      = 17
LANE_ENTRIES   = 16
ISQRT_THREADS  = 2
FIELD_DIAG     = 16
FIELD_OFF      = 20
FIELDS         = 26

MODE_LOAD = 0
MODE_MUL  = 1
MODE_MAC  = 2

SHIFT_SCALE   = 11
SHIFT_PRODUCT = 17

OFF_PAIRS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def off_number(row, column):
    return OFF_PAIRS.index((row, column))


# -----------------------------------------------------------------------------
# Register file entries of one context
# -----------------------------------------------------------------------------
def entry_diag(j):
    return j


def entry_off(row, column):
    return 4 + off_number(row, column)


def entry_weight(row, column):
    return 10 + off_number(row, column)


def entry_channel(antenna, port):
    return 16 + 4 * antenna + port


# -----------------------------------------------------------------------------
# Operation list
# -----------------------------------------------------------------------------
# A lane chain is a list of steps issued in consecutive cycles on one lane.
# Each step is (mode, a, b, conjugate, shift, subtract), where a and b name
# values. The chain writes its result value into an entry, captures a record
# field, or both. Values are named by what they hold and stored in place.
class Chain:
    def __init__(self, name, steps, result=None, entry=None, field=None):
        self.name   = name
        self.steps  = steps
        self.result = result
        self.entry  = entry
        self.field  = field


class Isqrt:
    def __init__(self, name, source, result, column):
        self.name   = name
        self.source = source
        self.result = result
        self.column = column
        self.entry  = entry_diag(column)
        self.field  = FIELD_DIAG + column


def operation_list():
    chains = []
    roots  = []
    loaded = {}

    for j in range(4):
        loaded['R%d%d' % (j, j)] = entry_diag(j)
    for (row, column) in OFF_PAIRS:
        loaded['R%d%d' % (row, column)] = entry_off(row, column)
    for antenna in range(4):
        for port in range(4):
            loaded['H%d%d' % (antenna, port)] = entry_channel(antenna, port)

    def inverse(j):
        return 'I%d' % j

    def factor(row, column):
        return 'L%d%d' % (row, column)

    def weight(row, column):
        return 'W%d%d' % (row, column) if row != column else inverse(row)

    # Cholesky factor, column by column
    for column in range(4):
        steps = [(MODE_LOAD, 'R%d%d' % (column, column), None, 0, 0, 0)]
        for k in range(column):
            steps.append((MODE_MAC, factor(column, k), factor(column, k), 1, SHIFT_PRODUCT, 1))
        if column == 0:
            source = 'R00'
        else:
            source = 'D%d' % column
            chains.append(Chain('diag%d' % column, steps, source, entry_diag(column)))
        roots.append(Isqrt('isqrt%d' % column, source, inverse(column), column))

        for row in range(column + 1, 4):
            if column == 0:
                numerator = 'R%d0' % row
            else:
                numerator = 'N%d%d' % (row, column)
                steps = [(MODE_LOAD, 'R%d%d' % (row, column), None, 0, 0, 0)]
                for k in range(column):
                    steps.append((MODE_MAC, factor(row, k), factor(column, k), 1,
                                  SHIFT_PRODUCT, 1))
                chains.append(Chain('numerator%d%d' % (row, column), steps, numerator,
                                    entry_off(row, column)))
            steps = [(MODE_MUL, numerator, inverse(column), 0, SHIFT_SCALE, 0)]
            chains.append(Chain('factor%d%d' % (row, column), steps, factor(row, column),
                                entry_off(row, column)))

    # Inverse factor
    for row in range(1, 4):
        for column in range(row):
            steps = []
            for k in range(column, row):
                mode = MODE_MUL if k == column else MODE_MAC
                steps.append((mode, factor(row, k), weight(k, column), 0, SHIFT_PRODUCT, 0))
            partial = 'S%d%d' % (row, column)
            chains.append(Chain('sum%d%d' % (row, column), steps, partial,
                                entry_weight(row, column)))
            steps = [(MODE_MUL, partial, inverse(row), 0, SHIFT_SCALE, 1)]
            chains.append(Chain('weight%d%d' % (row, column), steps, weight(row, column),
                                entry_weight(row, column),
                                FIELD_OFF + off_number(row, column)))

    # Whitened channel, captured only
    for antenna in range(4):
        for port in range(4):
            steps = []
            for k in range(antenna + 1):
                mode = MODE_MUL if k == 0 else MODE_MAC
                steps.append((mode, weight(antenna, k), 'H%d%d' % (k, port), 0,
                              SHIFT_PRODUCT, 0))
            chains.append(Chain('whitened%d%d' % (antenna, port), steps, None, None,
                                4 * antenna + port))

    return chains, roots, loaded


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------
class Fail(Exception):
    pass


def value_entry(chains, roots, loaded):
    entries = dict(loaded)
    for chain in chains:
        if chain.result is not None:
            entries[chain.result] = chain.entry
    for root in roots:
        entries[root.result] = root.entry
    return entries


def reads_of(operation):
    if isinstance(operation, Isqrt):
        return [operation.source]
    names = []
    for step in operation.steps:
        names.append(step[1])
        if step[2] is not None:
            names.append(step[2])
    return names


def schedule(lanes, chains, roots, loaded):
    producers = {}
    for chain in chains:
        if chain.result is not None:
            producers[chain.result] = chain
    for root in roots:
        producers[root.result] = root
    operations = roots + chains

    slots = sum(len(chain.steps) for chain in chains)
    if slots > lanes * GRID:
        raise Fail('%d lane(s) give %d issue slots in a %d-cycle window, the program needs %d'
                   % (lanes, lanes * GRID, GRID, slots))

    def duration(operation):
        if isinstance(operation, Isqrt):
            return ISQRT_READY
        return len(operation.steps) - 1 + LANE_READY

    # Priority is the longest path from the operation's start to the end
    users = {id(operation): [] for operation in operations}
    for operation in operations:
        for name in reads_of(operation):
            if name in producers:
                users[id(producers[name])].append(operation)
    height = {}

    def path(operation):
        key = id(operation)
        if key not in height:
            tail = max([path(user) for user in users[key]], default=0)
            height[key] = duration(operation) + tail
        return height[key]

    for operation in operations:
        path(operation)

    lane_busy    = [[None] * GRID for _ in range(lanes)]
    isqrt_read   = [None] * GRID
    isqrt_write  = [None] * GRID
    isqrt_mult   = [None] * GRID
    thread_busy  = [[None] * GRID for _ in range(ISQRT_THREADS)]
    ready        = {name: 0 for name in loaded}
    placed       = {}
    pending      = list(operations)

    while pending:
        candidates = [op for op in pending
                      if all(name in ready for name in reads_of(op))]
        if not candidates:
            raise Fail('operation list has a cycle or an unknown value')
        candidates.sort(key=lambda op: -height[id(op)])
        operation = candidates[0]
        pending.remove(operation)

        if isinstance(operation, Isqrt):
            start = ready[operation.source]
            for _ in range(4 * GRID):
                free_threads = [thread for thread in range(ISQRT_THREADS)
                                if all(thread_busy[thread][(start + k) % GRID] is None
                                       for k in range(ISQRT_READY))]
                if (free_threads
                        and isqrt_read[start % GRID] is None
                        and isqrt_write[(start + ISQRT_WRITE) % GRID] is None
                        and all(isqrt_mult[(start + k) % GRID] is None
                                for k in ISQRT_MULTIPLY)):
                    break
                start += 1
            else:
                raise Fail('no slot for %s' % operation.name)
            thread = free_threads[0]
            isqrt_read[start % GRID] = operation
            isqrt_write[(start + ISQRT_WRITE) % GRID] = operation
            for k in ISQRT_MULTIPLY:
                isqrt_mult[(start + k) % GRID] = operation
            for k in range(ISQRT_READY):
                thread_busy[thread][(start + k) % GRID] = operation
            placed[operation.name] = ('isqrt', thread, start)
            ready[operation.result] = start + ISQRT_READY
            continue

        earliest = 0
        for k, step in enumerate(operation.steps):
            for name in (step[1], step[2]):
                if name is not None:
                    earliest = max(earliest, ready[name] - k)
        best = None
        for lane in range(lanes):
            start = earliest
            for _ in range(GRID + 1):
                if all(lane_busy[lane][(start + k) % GRID] is None
                       for k in range(len(operation.steps))):
                    break
                start += 1
            else:
                continue
            if best is None or start < best[1]:
                best = (lane, start)
        if best is None:
            raise Fail('no lane slot for %s' % operation.name)
        lane, start = best
        for k in range(len(operation.steps)):
            lane_busy[lane][(start + k) % GRID] = operation
        placed[operation.name] = ('lane', lane, start)
        if operation.result is not None:
            ready[operation.result] = start + len(operation.steps) - 1 + LANE_READY

    return placed


# -----------------------------------------------------------------------------
# Program events
# -----------------------------------------------------------------------------
# An event is one use of a unit at one program cycle of an RB.
def expand(lanes, chains, roots, loaded, placed):
    entries   = value_entry(chains, roots, loaded)
    issues    = []
    isqrts    = []
    for chain in chains:
        kind, lane, start = placed[chain.name]
        for k, step in enumerate(chain.steps):
            last = k == len(chain.steps) - 1
            issues.append({
                'lane':     lane,
                'cycle':    start + k,
                'chain':    chain.name,
                'mode':     step[0],
                'a':        step[1],
                'b':        step[2],
                'entry_a':  entries[step[1]],
                'entry_b':  entries[step[2]] if step[2] is not None else 0,
                'conj':     step[3],
                'shift':    step[4],
                'subtract': step[5],
                'write':    last and chain.result is not None,
                'dest':     chain.entry if last and chain.result is not None else 0,
                'result':   chain.result if last else None,
                'capture':  last and chain.field is not None,
                'field':    chain.field if last and chain.field is not None else 0,
                'first':    k == 0,
            })
    for root in roots:
        kind, thread, start = placed[root.name]
        isqrts.append({
            'cycle':  start,
            'thread': thread,
            'name':   root.name,
            'source': root.source,
            'result': root.result,
            'entry':  root.entry,
            'field':  root.field,
        })
    program = {'issues': issues, 'isqrts': isqrts, 'entries': entries}
    finish(program)
    return program


# The record is complete in the cycle in which the last operation leaves its
# pipeline, so every capture and saturation flag of the RB is in by then.
def finish(program):
    ends  = [event['cycle'] + LANE_END for event in program['issues']]
    ends += [event['cycle'] + ISQRT_END for event in program['isqrts']]
    captures  = [event['cycle'] + LANE_END for event in program['issues'] if event['capture']]
    captures += [event['cycle'] + ISQRT_END for event in program['isqrts']]
    program['record']        = max(ends)
    program['first_capture'] = min(captures)


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------
# The checker replays the program cycle by cycle for RBs started on the grid
# and after a restart, and tracks the value held by every register file entry.
def check(lanes, program, loaded, starts):
    errors   = []
    issues   = program['issues']
    isqrts   = program['isqrts']
    length   = program['record'] + 1
    value_at = {}
    lane_use = {}
    port_use = {}

    if length + 1 > LATENCY_LIMIT:
        errors.append('latency %d cycles exceeds %d' % (length + 1, LATENCY_LIMIT))
    if length > CONTEXTS * GRID - 1:
        errors.append('program of %d cycles holds a context past %d cycles'
                      % (length, CONTEXTS * GRID))

    # Accesses by absolute cycle; the load happens in the cycle before start
    accesses = []
    for number, start in enumerate(starts):
        context = number % CONTEXTS
        for name, entry in loaded.items():
            accesses.append((start - 1, 'write', context, entry, name, number, 'load'))
        for event in issues:
            cycle = start + event['cycle']
            key   = ('lane', event['lane'], cycle)
            if key in lane_use:
                errors.append('lane %d issues twice in cycle %d (%s, %s)'
                              % (event['lane'], cycle, lane_use[key], event['chain']))
            lane_use[key] = event['chain']
            if event['lane'] >= lanes:
                errors.append('lane %d does not exist' % event['lane'])
            accesses.append((cycle, 'read', context, event['entry_a'], event['a'], number,
                             event['chain']))
            if event['b'] is not None:
                accesses.append((cycle, 'read', context, event['entry_b'], event['b'],
                                 number, event['chain']))
            if event['entry_a'] >= LANE_ENTRIES:
                errors.append('%s reads operand A from entry %d, which port A cannot reach'
                              % (event['chain'], event['entry_a']))
            if event['write'] and event['dest'] >= LANE_ENTRIES:
                errors.append('%s writes entry %d, which lanes cannot write'
                              % (event['chain'], event['dest']))
            if event['write']:
                accesses.append((cycle + LANE_WRITE, 'write', context, event['dest'],
                                 event['result'], number, event['chain']))
            if not event['first']:
                previous = ('lane', event['lane'], cycle - 1)
                if lane_use.get(previous) != event['chain']:
                    errors.append('%s accumulates across a gap in cycle %d'
                                  % (event['chain'], cycle))
        for event in isqrts:
            cycle = start + event['cycle']
            uses  = [('isqrt_read', cycle), ('isqrt_write', cycle + ISQRT_WRITE)]
            uses += [('isqrt_multiply', cycle + k) for k in ISQRT_MULTIPLY]
            uses += [('isqrt_thread%d' % event['thread'], cycle + k)
                     for k in range(ISQRT_READY)]
            for use in uses:
                if use in port_use:
                    errors.append('%s used twice in cycle %d (%s, %s)'
                                  % (use[0], use[1], port_use[use], event['name']))
                port_use[use] = event['name']
            accesses.append((cycle, 'read', context, event['entry'], event['source'], number,
                             event['name']))
            accesses.append((cycle + ISQRT_WRITE, 'write', context, event['entry'],
                             event['result'], number, event['name']))

    # Entries: a read sees the value it names, written by its own RB
    accesses.sort(key=lambda access: (access[0], 0 if access[1] == 'read' else 1))
    written = {}
    for cycle, kind, context, entry, name, number, user in accesses:
        key = (context, entry)
        if kind == 'write':
            if (key, cycle) in written:
                errors.append('entry %d of context %d written twice in cycle %d'
                              % (entry, context, cycle))
            written[(key, cycle)] = name
            value_at[key] = (name, number, cycle)
        else:
            held = value_at.get(key)
            if held is None or held[0] != name or held[1] != number:
                errors.append('%s of RB %d reads %s from entry %d in cycle %d and finds %s'
                              % (user, number, name, entry, cycle,
                                 'nothing' if held is None else '%s of RB %d' % held[:2]))

    # Inverse square root threads and multiplier per grid cycle
    in_flight = {}
    for event in isqrts:
        for k in range(ISQRT_READY):
            phase = (event['cycle'] + k) % GRID
            in_flight[phase] = in_flight.get(phase, 0) + 1
    for phase, count in in_flight.items():
        if count > ISQRT_THREADS:
            errors.append('%d inverse square roots in flight at grid cycle %d'
                          % (count, phase))
    return errors


# -----------------------------------------------------------------------------
# Lane write selects across contexts
# -----------------------------------------------------------------------------
# A lane write select of an entry in one context that lost its context term
# would also take that lane's writes of the entry by RBs in the other two
# contexts. Such a write changes a result only if it lands while the entry
# holds a value that its own RB reads later, counted here from the cycle of
# the value's write to the cycle of its last read.
def live_spans(program, loaded):
    writes = [(-1, entry, name) for name, entry in loaded.items()]
    reads  = []
    for event in program['issues']:
        if event['write']:
            writes.append((event['cycle'] + LANE_WRITE, event['dest'], event['result']))
        reads.append((event['cycle'], event['entry_a'], event['a']))
        if event['b'] is not None:
            reads.append((event['cycle'], event['entry_b'], event['b']))
    for event in program['isqrts']:
        writes.append((event['cycle'] + ISQRT_WRITE, event['entry'], event['result']))
        reads.append((event['cycle'], event['entry'], event['source']))

    spans = {}
    for cycle, entry, name in writes:
        last = max([read for read, place, value in reads
                    if place == entry and value == name and read > cycle], default=None)
        if last is not None:
            spans.setdefault(entry, []).append((cycle, last, name))
    for entry in spans:
        spans[entry].sort()
    return spans


# While an RB is in flight, the next job is accepted only in the last cycle of
# a window, so it starts 48 k cycles after the previous one. Once the last
# record is out, a job may start in any cycle from record + 2 on. A domain
# reset drops the RBs in flight and clears the lane pipelines, so no pair of
# RBs on either side of it meets in the register file.
def job_offsets(program, bound):
    steps  = [GRID * k for k in range(1, CONTEXTS + 1) if GRID * k - 1 <= program['record']]
    steps += list(range(program['record'] + 2, bound + 1))
    offsets  = set()
    frontier = [(0, 0)]
    while frontier:
        offset, jobs = frontier.pop()
        for step in steps:
            pair = (offset + step, jobs + 1)
            if pair[0] <= bound and pair not in offsets:
                offsets.add(pair)
                frontier.append(pair)
    return sorted(offsets)


def span_text(spans):
    return ', '.join('%s %d..%d' % (name, first, last) for first, last, name in spans)


def select_reach(lanes, program, loaded):
    spans  = live_spans(program, loaded)
    writes = {}
    for event in program['issues']:
        if event['write']:
            key = (event['lane'], event['dest'])
            writes.setdefault(key, []).append(event['cycle'] + LANE_WRITE)

    # Offsets beyond the program's own span cannot meet
    cycles  = [cycle for cycle_list in writes.values() for cycle in cycle_list]
    cycles += [cycle for span_list in spans.values() for span in span_list for cycle in span[:2]]
    bound   = max(cycles) - min(cycles)
    offsets = job_offsets(program, bound)

    # Writes of every other RB, placed in cycles of the RB of this context
    rows = []
    for (lane, entry), own in sorted(writes.items()):
        for context in range(CONTEXTS):
            foreign = []
            for offset, jobs in offsets:
                for direction in (1, -1):
                    writer = (context + direction * jobs) % CONTEXTS
                    if writer == context:
                        continue
                    for cycle in own:
                        foreign.append((cycle + direction * offset, writer, direction * offset))
            foreign.sort()
            hits = [(cycle, writer, offset, span)
                    for cycle, writer, offset in foreign
                    for span in spans.get(entry, [])
                    if span[0] <= cycle <= span[1]]
            rows.append({
                'lanes':   lanes,
                'lane':    lane,
                'entry':   entry,
                'context': context,
                'spans':   spans.get(entry, []),
                'foreign': sorted(set(cycle for cycle, writer, offset in foreign)),
                'hits':    hits,
            })
    return rows


def select_report(rows):
    lines = []
    for row in rows:
        verdict = 'reachable' if row['hits'] else 'unreachable'
        lines.append('lanes %d  lane %d  entry %-2d  context %d  %-11s  live %s  other writes %s'
                     % (row['lanes'], row['lane'], row['entry'], row['context'], verdict,
                        span_text(row['spans']) or 'never',
                        ' '.join('%d' % cycle for cycle in row['foreign'])))
    lanes = rows[0]['lanes']
    unreachable = sum(1 for row in rows if not row['hits'])
    lines.append('lanes %d: %d lane write selects, %d unreachable from other contexts, %d reachable'
                 % (lanes, len(rows), unreachable, len(rows) - unreachable))
    print('\n'.join(lines))


def select_demand(rows, demands):
    errors = []
    for lanes, lane, entry, context in demands:
        if lanes != rows[0]['lanes']:
            continue
        match = [row for row in rows
                 if (row['lane'], row['entry'], row['context']) == (lane, entry, context)]
        if not match:
            errors.append('lanes %d: lane %d has no select of entry %d in context %d'
                          % (lanes, lane, entry, context))
            continue
        for cycle, writer, offset, span in match[0]['hits'][:1]:
            errors.append('lanes %d: lane %d select of entry %d in context %d is reachable, '
                          'the RB of context %d started %d cycles %s writes entry %d in cycle '
                          '%d, while %s is live from %d to %d'
                          % (lanes, lane, entry, context, writer, abs(offset),
                             'later' if offset > 0 else 'earlier', entry, cycle, span[2],
                             span[0], span[1]))
    return errors


# -----------------------------------------------------------------------------
# Faults for the checker's own test
# -----------------------------------------------------------------------------
def inject(program, fault):
    issues = program['issues']
    if fault == 'overlap':
        # The partial sum of W21 is put into the entry that still holds W10
        for event in issues:
            if event['chain'] == 'sum21' and event['write']:
                event['dest'] = entry_weight(1, 0)
    elif fault == 'lane':
        first = [event for event in issues if event['lane'] == 0][0]
        other = [event for event in issues if event['lane'] == 0 and event is not first
                 and event['chain'] != first['chain']][0]
        for event in issues:
            if event['chain'] == other['chain']:
                event['cycle'] += first['cycle'] - other['cycle']
    elif fault == 'isqrt':
        program['isqrts'][1]['cycle'] = program['isqrts'][0]['cycle'] + 2
    elif fault == 'early':
        for event in issues:
            if event['chain'] == 'factor10':
                event['cycle'] -= 1
    elif fault == 'extend':
        # whitened20 reads L20 in place of H00, which keeps entry 5 live past
        # the next RB's write of it
        for event in issues:
            if event['chain'] == 'whitened20' and event['first']:
                event['b']       = 'L20'
                event['entry_b'] = entry_off(2, 0)
    else:
        raise Fail('unknown fault %s' % fault)


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def lane_rows(lanes, program):
    rows = [[None] * GRID for _ in range(lanes)]
    for event in program['issues']:
        rows[event['lane']][event['cycle'] % GRID] = event
    return rows


def write_masks(lanes, program):
    masks = [0] * lanes
    for event in program['issues']:
        if event['write']:
            masks[event['lane']] |= 1 << event['dest']
    return masks


def isqrt_rows(program):
    rows = [None] * GRID
    for event in program['isqrts']:
        rows[event['cycle'] % GRID] = event
    return rows


def emit_lane_function(lanes, program, out):
    rows = lane_rows(lanes, program)
    out.append('  function automatic lane_op_t lane_program_%d(input logic [1:0] lane, '
               'input logic [5:0] phase);' % lanes)
    out.append('    lane_op_t op;')
    out.append('    op = LANE_IDLE;')
    out.append('    case ({lane, phase})')
    for lane in range(lanes):
        for phase in range(GRID):
            event = rows[lane][phase]
            if event is None:
                continue
            age = event['cycle'] // GRID
            fields = [
                ('valid',    "1'b1"),
                ('age',      "2'd%d" % age),
                ('mode',     "2'd%d" % event['mode']),
                ('conj',     "1'b%d" % event['conj']),
                ('subtract', "1'b%d" % event['subtract']),
                ('scale',    "1'b%d" % (1 if event['shift'] == SHIFT_SCALE else 0)),
                ('src_a',    "5'd%d" % event['entry_a']),
                ('src_b',    "5'd%d" % event['entry_b']),
                ('write',    "1'b%d" % int(event['write'])),
                ('dest',     "5'd%d" % event['dest']),
                ('capture',  "1'b%d" % int(event['capture'])),
                ('field',    "5'd%d" % event['field']),
            ]
            body = ', '.join('%s: %s' % field for field in fields)
            out.append("      {2'd%d, 6'd%d}: op = '{%s};  // %s"
                       % (lane, phase, body, event['chain']))
    out.append('      default: op = LANE_IDLE;')
    out.append('    endcase')
    out.append('    return op;')
    out.append('  endfunction')
    out.append('')


def emit_isqrt_function(lanes, program, out):
    rows = isqrt_rows(program)
    out.append('  function automatic isqrt_op_t isqrt_program_%d(input logic [5:0] phase);'
               % lanes)
    out.append('    isqrt_op_t op;')
    out.append('    op = ISQRT_IDLE;')
    out.append('    case (phase)')
    for phase in range(GRID):
        event = rows[phase]
        if event is None:
            continue
        fields = [
            ('valid',  "1'b1"),
            ('age',    "2'd%d" % (event['cycle'] // GRID)),
            ('thread', "1'b%d" % event['thread']),
            ('column', "2'd%d" % (event['entry'])),
        ]
        body = ', '.join('%s: %s' % field for field in fields)
        out.append("      6'd%d: op = '{%s};  // %s" % (phase, body, event['name']))
    out.append('      default: op = ISQRT_IDLE;')
    out.append('    endcase')
    out.append('    return op;')
    out.append('  endfunction')
    out.append('')


# Seed entry i: round(2^15 / sqrt(m)) at the midpoint m of its interval, the
# largest y with (2y - 1)^2 x M <= 2^49 for the Q0.17 midpoint M
def seed_table():
    table = []
    for index in range(64):
        if index & 32:
            midpoint = 65536 + (index & 31) * 2048 + 1024
        else:
            midpoint = 32768 + (index & 31) * 1024 + 512
        value = 0
        while (2 * (value + 1) - 1) ** 2 * midpoint <= 2 ** 49:
            value += 1
        table.append(value)
    return table


def emit(results, path):
    out = []
    out.append('// ' + '-' * 77)
    out.append('// solve_program_pkg.sv')
    out.append('// Solve engine program tables, generated')
    out.append('// ' + '-' * 77)
    out.append('// Generated by scripts/solve_schedule.py, which is edited instead of this file.')
    out.append('package solve_program_pkg;')
    out.append('')
    out.append('  // Lane instruction')
    out.append('  typedef struct packed {')
    out.append('    logic       valid;')
    out.append('    logic [1:0] age;')
    out.append('    logic [1:0] mode;')
    out.append('    logic       conj;')
    out.append('    logic       subtract;')
    out.append('    logic       scale;')
    out.append('    logic [4:0] src_a;')
    out.append('    logic [4:0] src_b;')
    out.append('    logic       write;')
    out.append('    logic [4:0] dest;')
    out.append('    logic       capture;')
    out.append('    logic [4:0] field;')
    out.append('  } lane_op_t;')
    out.append('')
    out.append('  // Inverse square root instruction')
    out.append('  typedef struct packed {')
    out.append('    logic       valid;')
    out.append('    logic [1:0] age;')
    out.append('    logic       thread;')
    out.append('    logic [1:0] column;')
    out.append('  } isqrt_op_t;')
    out.append('')
    out.append("  localparam lane_op_t  LANE_IDLE  = '0;")
    out.append("  localparam isqrt_op_t ISQRT_IDLE = '0;")
    out.append('')
    out.append('  // Modes')
    out.append("  localparam logic [1:0] MODE_LOAD = 2'd%d;" % MODE_LOAD)
    out.append("  localparam logic [1:0] MODE_MUL  = 2'd%d;" % MODE_MUL)
    out.append("  localparam logic [1:0] MODE_MAC  = 2'd%d;" % MODE_MAC)
    out.append('')
    out.append('  // Record cycle by lane count, as grid cycle and age')
    for lanes, program in results:
        record = program['record']
        out.append('  localparam int RECORD_PHASE_%d = %d;' % (lanes, record % GRID))
        out.append('  localparam int RECORD_AGE_%d   = %d;' % (lanes, record // GRID))
    out.append('')
    out.append('  // Entries each lane writes, by lane count, bit i for entry i')
    for lanes, program in results:
        masks = write_masks(lanes, program)
        values = ', '.join("16'b%s" % format(masks[lane], '016b')
                           for lane in reversed(range(lanes)))
        out.append('  localparam logic [%d:0][%d:0] LANE_WRITE_MASK_%d = {%s};'
                   % (lanes - 1, LANE_ENTRIES - 1, lanes, values))
    out.append('')
    out.append('  // Inverse square root seed, Q2.15')
    out.append('  function automatic logic [17:0] isqrt_seed(input logic [5:0] index);')
    out.append('    case (index)')
    for index, value in enumerate(seed_table()):
        out.append("      6'd%-2d:   isqrt_seed = 18'd%d;" % (index, value))
    out.append("      default: isqrt_seed = 18'd0;")
    out.append('    endcase')
    out.append('  endfunction')
    out.append('')
    for lanes, program in results:
        emit_lane_function(lanes, program, out)
        emit_isqrt_function(lanes, program, out)
    out.append('endpackage')
    with open(path, 'w') as handle:
        handle.write('\n'.join(out) + '\n')


def listing(lanes, program):
    rows = {}
    for event in program['issues']:
        name = event['chain']
        if name not in rows:
            rows[name] = ['lane %d' % event['lane'], event['cycle'], event['cycle']]
        rows[name][2] = event['cycle']
    for event in program['isqrts']:
        rows[event['name']] = ['isqrt %d' % event['thread'], event['cycle'], event['cycle']]
    lines = ['Program for %d lanes: operation, unit, first and last issue cycle' % lanes]
    for name, (unit, first, last) in sorted(rows.items(), key=lambda item: (item[1][1], item[0])):
        lines.append('%-14s %-8s %4d %4d' % (name, unit, first, last))
    print('\n'.join(lines))


def report(lanes, program):
    issues = program['issues']
    slots  = len(issues)
    print('lanes %d: %d lane operations in %d slots, %d inverse square roots'
          % (lanes, slots, lanes * GRID, len(program['isqrts'])))
    print('lanes %d: last capture in program cycle %d, record_valid %d cycles after acceptance'
          % (lanes, program['record'], program['record'] + 2))
    print('lanes %d: record_data holds for %d cycles after record_valid'
          % (lanes, CONTEXTS * GRID + program['first_capture'] - program['record'] - 1))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build(lanes, fault=None, unchecked=False):
    chains, roots, loaded = operation_list()
    placed  = schedule(lanes, chains, roots, loaded)
    program = expand(lanes, chains, roots, loaded, placed)
    if fault is not None:
        inject(program, fault)
        finish(program)
    streams = [
        [GRID * number for number in range(7)],
        [0, GRID, GRID + program['record'] + 2, 2 * GRID + program['record'] + 2,
         3 * GRID + program['record'] + 2],
    ]
    errors = []
    for starts in streams:
        for error in check(lanes, program, loaded, starts):
            if error not in errors:
                errors.append(error)
    if errors and unchecked:
        print('warning: schedule for %d lane(s) fails its check and is written for a test:'
              '\n  %s' % (lanes, '\n  '.join(errors)), file=sys.stderr)
    elif errors:
        raise Fail('schedule for %d lane(s) fails its check:\n  %s'
                   % (lanes, '\n  '.join(errors)))
    return program


def main():
    parser = argparse.ArgumentParser(description='Solve engine program generator')
    parser.add_argument('--lanes', type=int, nargs='+', default=[2, 3])
    parser.add_argument('--output')
    parser.add_argument('--fault', choices=['overlap', 'lane', 'isqrt', 'early', 'extend'])
    parser.add_argument('--listing', action='store_true')
    parser.add_argument('--selects', action='store_true',
                        help='list which lane write selects other contexts can reach')
    parser.add_argument('--unreachable', nargs='+', default=[], metavar='LANES:LANE:ENTRY:CONTEXT',
                        help='fail if this lane write select is reachable from another context')
    parser.add_argument('--unchecked', action='store_true',
                        help='write a damaged table anyway, for a test of the RTL checks')
    options = parser.parse_args()

    results = []
    errors  = []
    try:
        demands = []
        for text in options.unreachable:
            fields = text.split(':')
            if len(fields) != 4 or not all(field.isdigit() for field in fields):
                raise Fail('--unreachable takes LANES:LANE:ENTRY:CONTEXT, not %s' % text)
            demands.append(tuple(int(field) for field in fields))
            if demands[-1][0] not in options.lanes:
                raise Fail('--unreachable %s names a lane count that is not built' % text)

        for lanes in options.lanes:
            if options.unchecked and options.fault is None:
                raise Fail('--unchecked is only for a table damaged by --fault')
            program = build(lanes, options.fault, options.unchecked)
            report(lanes, program)
            if options.listing:
                listing(lanes, program)
            if options.selects or demands:
                loaded = operation_list()[2]
                rows   = select_reach(lanes, program, loaded)
                if options.selects:
                    select_report(rows)
                errors += select_demand(rows, demands)
            results.append((lanes, program))
        if errors:
            raise Fail('lane write selects fail their check:\n  %s' % '\n  '.join(errors))
    except Fail as error:
        print('error: %s' % error, file=sys.stderr)
        return 1
    if options.output:
        emit(results, options.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
