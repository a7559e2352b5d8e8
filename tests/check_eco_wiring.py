#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import time

from check_result import update_pending

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_VALUES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "XTALK", "ESTCAP", "FREQUENCY")
SPECIAL_VALUES = ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP")
COMPONENT_VALUES = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
CLOCK_PORT = "clk"
CLOCK_PIN = "CLK"
NAMED = 5  # differences named for each section
NO_EXTENSION = -1
FILL_MASTERS = ("FILLER", "DECAP")  # cells without pins, which the refill may change

# COMMON FORMS
# Text that is the same in both DEFs is only checked, against these patterns for the forms that the router writes.
# What they do not match goes to the full parser, so a pattern must never take more than the parser would.
NUMBER = r"-?\d+"
COORD = r"(?:-?\d+|\*)"
VIA = r"(?!(?:NEW|RECT|MASK|VIRTUAL|TAPER|TAPERRULE|STYLE|DO)\b)[A-Za-z_]\w*"
ELEMENT = r"\w+(?: TAPER)? \( {0} {0} \)(?: (?:\( {1} {1} \)|{2}|RECT \( {0} {0} {0} {0} \)))?".format(NUMBER, COORD, VIA)
STRIPE = r"\w+ \d+(?: \+ SHAPE \w+)? \( {0} {0} \) (?:\( {1} {1} \)|{2})".format(NUMBER, COORD, VIA)
ENTRY_FORMS = {
    "NETS": re.compile(r"- \S+(?:\s+\( \S+ \S+ \))*(?:\s+\+ (?:USE|NONDEFAULTRULE) \S+)*"
                       r"(?:\s+\+ ROUTED {0}(?:\s+NEW {0})*)?\s*".format(ELEMENT)),
    "SPECIALNETS": re.compile(r"- \S+(?:\s+\( \S+ \S+ \))*(?:\s+\+ USE \w+)?"
                              r"(?:\s+\+ ROUTED {0}(?:\s+NEW {0})*)?\s*".format(STRIPE)),
}
SECTION_FORMS = {
    "COMPONENTS": re.compile(r"(?:[ \t]*- \S+ \S+(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( {0} {0} \) "
                             r"(?:N|S|E|W|FN|FS|FE|FW)[ \t]+;\n)*".format(NUMBER)),
}


class Unparsed(Exception):
    pass


class Bad(Exception):
    def __init__(self, index, message):
        super().__init__(message)
        self.index = index


def unescape(name):
    return name.replace("\\", "")


# READING
class Layout:
    """A DEF held as text, with its four sections found but split into entries only when asked."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.units = None
        at = self.text.find("\nUNITS DISTANCE MICRONS ")
        if at >= 0:
            words = self.text[at:self.line_end(at + 1)].split()
            if len(words) == 5 and words[3].isdigit() and words[4] == ";":
                self.units = int(words[3])
        if self.units is None:
            raise Unparsed("%s: no UNITS DISTANCE MICRONS statement" % path)
        self.bodies = {section: self.find_section(section) for section in SECTIONS}
        self.cache = {}

    def line_end(self, at):
        end = self.text.find("\n", at)
        return len(self.text) if end < 0 else end

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def find_section(self, section):
        text = self.text
        at = -1
        while True:
            at = text.find("\n%s " % section, at + 1)
            if at < 0:
                raise Unparsed("%s: no %s section" % (self.path, section))
            words = text[at + 1:self.line_end(at + 1)].split()
            if words[0] == section:
                break
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise Unparsed("%s line %d: section header %r" % (self.path, self.line_of(at + 1), " ".join(words)))
        begin = self.line_end(at + 1) + 1
        end = begin - 1
        while True:
            end = text.find("\nEND %s" % section, end + 1)
            if end < 0:
                raise Unparsed("%s: %s from line %d has no END %s" % (self.path, section, self.line_of(at + 1), section))
            if not text[end + 5 + len(section):self.line_end(end + 1)].strip():
                break
        return begin, text[begin:end + 1], int(words[1])

    def body(self, section):
        return self.bodies[section][1]

    def entries(self, section):
        """Entries of a section by name, as (offset in the file, text without the closing ;)."""
        if section in self.cache:
            return self.cache[section]
        begin, body, declared = self.bodies[section]
        entries = {}
        chunks = body.split(";\n")
        offset = begin
        for number, chunk in enumerate(chunks):
            entry = chunk.lstrip()
            start = offset + len(chunk) - len(entry)
            offset += len(chunk) + 2
            last = number == len(chunks) - 1
            if last and not entry:
                break
            problem = None
            if entry[:2] != "- ":
                problem = "unparsed line"
            elif last:
                problem = "entry with no closing ;"
            elif chunk[-1] not in " \t\n":
                problem = "entry whose ; is not a word of its own"
            if problem:
                raise Unparsed("%s line %d: %s in %s: %r"
                               % (self.path, self.line_of(start), problem, section, entry.split("\n")[0][:80]))
            name = entry.split(None, 2)[1]
            if "\\" in name:
                name = unescape(name)
            if name in entries:
                raise Unparsed("%s line %d: %s entry %s is given twice" % (self.path, self.line_of(start), section, name))
            entries[name] = (start, entry)
        if len(entries) != declared:
            raise Unparsed("%s line %d: %s declares %d entries and holds %d"
                           % (self.path, self.line_of(begin - 1), section, declared, len(entries)))
        self.cache[section] = entries
        return entries


def parsed(parse, layout, section, name, entry):
    start, text = entry
    tokens = text.split()
    tokens.append(";")
    try:
        return parse(tokens)
    except Bad as error:
        index, reason = error.index, error
    except (IndexError, ValueError) as error:
        index, reason = None, "incomplete or malformed statement (%s)" % error
    where = layout.line_of(start)
    if index is not None:
        seen = 0
        for offset, line in enumerate(text.split("\n")):
            seen += len(line.split())
            if seen > index:
                where += offset
                break
    raise Unparsed("%s line %d: unparsed %s entry %s: %s" % (layout.path, where, section, name, reason))


# STATEMENTS
def point(tokens, i, x, y):
    """One ( x y [extension] ), with '*' taken from the point before."""
    if tokens[i] != "(":
        raise Bad(i, "expected a point")
    end = i + 3 if tokens[i + 3] == ")" else i + 4
    if tokens[end] != ")":
        raise Bad(i, "a point holds two or three values")
    if (tokens[i + 1] == "*" and x is None) or (tokens[i + 2] == "*" and y is None):
        raise Bad(i, "'*' with no point before it")
    new_x = x if tokens[i + 1] == "*" else int(tokens[i + 1])
    new_y = y if tokens[i + 2] == "*" else int(tokens[i + 2])
    extension = int(tokens[i + 3]) if end == i + 4 else NO_EXTENSION
    return end + 1, new_x, new_y, extension


def connections(tokens, i, pins):
    while tokens[i] == "(":
        if tokens[i + 3] == ")":
            step = 4
        elif tokens[i + 3:i + 6] == ["+", "SYNTHESIZED", ")"]:
            step = 6
        else:
            raise Bad(i, "a connection is ( instance pin )")
        pins.add((unescape(tokens[i + 1]), unescape(tokens[i + 2])))
        i += step
    return i


# A segment is kept with its ends in order and a patch with its corners resolved, so that statements that are split,
# joined or written in another order compare equal. A segment after a via in the same statement is labelled with the
# via, because the layer above it is not in the DEF.
def regular_wiring(tokens, i, wiring):
    length = 0
    while True:
        layer = tokens[i]
        i += 1
        rule = None
        if tokens[i] == "TAPER":
            rule, i = "TAPER", i + 1
        elif tokens[i] == "TAPERRULE":
            rule, i = "TAPERRULE " + tokens[i + 1], i + 2
        if tokens[i] == "STYLE":
            rule, i = (rule, "STYLE " + tokens[i + 1]), i + 2
        i, x, y, extension = point(tokens, i, None, None)
        here = (x, y, extension)
        current = layer
        mask = None
        alone = True
        while True:
            token = tokens[i]
            if token == "(":
                i, x, y, extension = point(tokens, i, x, y)
                there = (x, y, extension)
                wiring[("segment", current, rule, mask) + (min(here, there), max(here, there))] += 1
                length += abs(x - here[0]) + abs(y - here[1])
                here, mask, alone = there, None, False
            elif token == "MASK":
                mask, i = tokens[i + 1], i + 2
            elif token == "RECT":
                if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise Bad(i, "RECT takes ( dx1 dy1 dx2 dy2 )")
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                wiring[("patch", current, rule, mask, x + min(dx1, dx2), y + min(dy1, dy2),
                        x + max(dx1, dx2), y + max(dy1, dy2))] += 1
                i, mask, alone = i + 7, None, False
            elif token == "VIRTUAL":
                i, x, y, extension = point(tokens, i + 1, x, y)
                there = (x, y, extension)
                wiring[("virtual", min(here, there), max(here, there))] += 1
                here, alone = there, False
            elif token in ("NEW", "+", ";"):
                break
            elif token == ")" or token[0].isdigit() or token[0] in "(-*":
                raise Bad(i, "unexpected %r in wiring" % token)
            else:
                orient = None
                if tokens[i + 1] in ORIENTS:
                    orient = tokens[i + 1]
                wiring[("via", token, x, y, orient, mask)] += 1
                current = "%s above %s" % (current, token)
                i, mask, alone = i + (2 if orient else 1), None, False
        if alone:
            wiring[("point", layer, rule, here)] += 1
        if token != "NEW":
            return i, length
        i += 1


class Net:
    __slots__ = ("pins", "attributes", "wiring", "length", "clock")

    def same(self, other):
        return self.pins == other.pins and self.attributes == other.attributes and self.wiring == other.wiring


def parse_net(tokens):
    if tokens[-1] != ";":
        raise Bad(len(tokens) - 1, "no closing ;")
    net = Net()
    net.pins = set()
    attributes = []
    net.wiring = collections.Counter()
    net.length = 0
    i = connections(tokens, 2, net.pins)
    last = len(tokens) - 1
    while i < last:
        if tokens[i] != "+":
            raise Bad(i, "expected + or ;, found %r" % tokens[i])
        keyword = tokens[i + 1]
        if keyword in NET_VALUES:
            attributes.append((keyword, tokens[i + 2]))
            i += 3
        elif keyword in WIRING:
            attributes.append(("wiring", keyword))
            i, length = regular_wiring(tokens, i + 2, net.wiring)
            net.length += length
        else:
            raise Bad(i + 1, "unknown net keyword %r" % keyword)
    net.attributes = tuple(sorted(attributes))
    net.clock = (("USE", "CLOCK") in attributes or ("PIN", CLOCK_PORT) in net.pins
                 or any(pin.upper() == CLOCK_PIN and instance != "PIN" for instance, pin in net.pins))
    return net


def special_wiring(tokens, i, wiring):
    while True:
        layer, width = tokens[i], int(tokens[i + 1])
        i += 2
        options = []
        while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            options.append((tokens[i + 1], tokens[i + 2]))
            i += 3
        i, x, y, extension = point(tokens, i, None, None)
        items = [(x, y, extension)]
        while True:
            token = tokens[i]
            if token == "(":
                i, x, y, extension = point(tokens, i, x, y)
                items.append((x, y, extension))
            elif token == "MASK":
                items.append(("MASK", tokens[i + 1]))
                i += 2
            elif token in ("NEW", "+", ";"):
                break
            elif token == ")" or token[0].isdigit() or token[0] in "(-*":
                raise Bad(i, "unexpected %r in special wiring" % token)
            else:
                via = [token]
                i += 1
                if tokens[i] in ORIENTS:
                    via.append(tokens[i])
                    i += 1
                if tokens[i] == "DO":
                    if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        raise Bad(i, "DO n BY m STEP dx dy")
                    via += [int(v) for v in (tokens[i + 1], tokens[i + 3], tokens[i + 5], tokens[i + 6])]
                    i += 7
                items.append(tuple(via))
        wiring[(layer, width, tuple(options), tuple(items))] += 1
        if token != "NEW":
            return i
        i += 1


def parse_special(tokens):
    if tokens[-1] != ";":
        raise Bad(len(tokens) - 1, "no closing ;")
    pins = set()
    attributes = []
    wiring = collections.Counter()
    i = connections(tokens, 2, pins)
    last = len(tokens) - 1
    while i < last:
        if tokens[i] != "+":
            raise Bad(i, "expected + or ;, found %r" % tokens[i])
        keyword = tokens[i + 1]
        if keyword in SPECIAL_VALUES:
            attributes.append((keyword, tokens[i + 2]))
            i += 3
        elif keyword in WIRING[:3]:
            attributes.append(("wiring", keyword))
            i = special_wiring(tokens, i + 2, wiring)
        elif keyword == "RECT":
            layer = tokens[i + 2]
            i, x1, y1, _ = point(tokens, i + 3, None, None)
            i, x2, y2, _ = point(tokens, i, None, None)
            wiring[("RECT", layer, x1, y1, x2, y2)] += 1
        else:
            raise Bad(i + 1, "unknown special net keyword %r" % keyword)
    return frozenset(pins), tuple(sorted(attributes)), wiring


def parse_component(tokens):
    if tokens[-1] != ";":
        raise Bad(len(tokens) - 1, "no closing ;")
    master = tokens[2]
    status = place = orient = None
    i = 3
    last = len(tokens) - 1
    while i < last:
        if tokens[i] != "+":
            raise Bad(i, "expected + or ;, found %r" % tokens[i])
        keyword = tokens[i + 1]
        if keyword in PLACEMENTS:
            i, x, y, extension = point(tokens, i + 2, None, None)
            if extension != NO_EXTENSION or tokens[i] not in ORIENTS:
                raise Bad(i, "placement is ( x y ) orientation")
            status, place, orient = keyword, (x, y), tokens[i]
            i += 1
        elif keyword == "UNPLACED":
            status = keyword
            i += 2
        elif keyword in COMPONENT_VALUES:
            i += 3
        elif keyword in ("HALO", "ROUTEHALO"):
            i += 3 if tokens[i + 2] == "SOFT" else 2
            i += 4 if keyword == "HALO" else 3
        else:
            raise Bad(i + 1, "unknown component keyword %r" % keyword)
    return master, status, place, orient


def parse_pin(tokens):
    """The pin's tokens as they stand, after a check that every keyword is known."""
    if tokens[-1] != ";" or tokens[2:4] != ["+", "NET"]:
        raise Bad(2, "a pin starts with - name + NET net")
    known = ("NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "MASK", "SPACING",
             "DESIGNRULEWIDTH") + PLACEMENTS
    i = 2
    last = len(tokens) - 1
    while i < last:
        token = tokens[i]
        if token == "+":
            if tokens[i + 1] not in known:
                raise Bad(i + 1, "unknown pin keyword %r" % tokens[i + 1])
            i += 2
        elif token == "(":
            i, _, _, _ = point(tokens, i, 0, 0)
        elif token in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            int(tokens[i + 1])
            i += 2
        else:
            i += 1
    return tuple(tokens)


# COMPARISON
def check_only(parse, section, layout):
    """Parses a section that is the same text in both DEFs, for its faults only."""
    form = SECTION_FORMS.get(section)
    body = layout.body(section)
    if form is not None and form.fullmatch(body) and body.count(";\n") == layout.bodies[section][2]:
        return
    form = ENTRY_FORMS.get(section)
    for name, entry in layout.entries(section).items():
        if form is None or not form.fullmatch(entry[1]):
            parsed(parse, layout, section, name, entry)


def differing(parse, section, before, after, same=lambda old, new: old == new):
    """Parsed entries of both DEFs that differ. Entries of the same text are only checked."""
    if before.bodies[section][1:] == after.bodies[section][1:]:
        check_only(parse, section, before)
        return {}, {}
    form = ENTRY_FORMS.get(section)
    old, new = {}, {}
    before_entries, after_entries = before.entries(section), after.entries(section)
    for name, entry in before_entries.items():
        other = after_entries.get(name)
        if other is not None and other[1] == entry[1]:
            if form is None or not form.fullmatch(entry[1]):
                parsed(parse, before, section, name, entry)
            continue
        was = parsed(parse, before, section, name, entry)
        if other is None:
            old[name] = was
            continue
        now = parsed(parse, after, section, name, other)
        if not same(was, now):
            old[name], new[name] = was, now
    for name, entry in after_entries.items():
        if name not in before_entries:
            new[name] = parsed(parse, after, section, name, entry)
    return old, new


def section_differences(label, before, after, describe):
    differences = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            differences.append("%s only after" % name)
        elif new is None:
            differences.append("%s only before" % name)
        else:
            differences.append("%s %s" % (name, describe(old, new)))
    if not differences:
        return None
    more = ", and %d more" % (len(differences) - NAMED) if len(differences) > NAMED else ""
    return "%s differ in %d entries: %s%s" % (label, len(differences), ", ".join(differences[:NAMED]), more)


def placement(component):
    master, status, place, orient = component
    where = "unplaced" if place is None else "%s ( %d %d ) %s" % (status, place[0], place[1], orient)
    return "%s %s" % (master, where)


def wiring_change(old, new):
    return "differs in %d wiring statements" % sum(((old[2] - new[2]) + (new[2] - old[2])).values())


# A functional change also lists the nets that it removed, the clock nets that it routed again or made, and the cells
# and fill that it added or removed. A change that lists none of these may touch none of them.
OPTIONAL_LISTS = ("removed_nets", "clock_nets", "cells_added", "cells_removed", "fill_added", "fill_removed")


def read_changes(path):
    with open(path) as stream:
        changes = json.load(stream)
    listed = {}
    for key in ("changed_nets", "new_nets") + OPTIONAL_LISTS:
        if key not in changes and key in OPTIONAL_LISTS:
            listed[key] = set()
            continue
        names = changes[key]
        if isinstance(names, dict):
            names = list(names)
        if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
            raise ValueError("%s in %s is not a list of names" % (key, path))
        listed[key] = set(unescape(name) for name in names)
    return listed


def unlisted_components(old, new, listed):
    """Components that the change adds or removes as listed are taken out of the comparison. A fill cell that is
    both removed and added as listed may come back under its name as another fill cell."""
    removed = listed["cells_removed"] | listed["fill_removed"]
    added = listed["cells_added"] | listed["fill_added"]
    for name in [name for name in old if name in new and name in removed and name in added
                 and old[name][0].startswith(FILL_MASTERS) and new[name][0].startswith(FILL_MASTERS)]:
        del old[name], new[name]
    for name in [name for name in old if name not in new and name in removed]:
        del old[name]
    for name in [name for name in new if name not in old and name in added]:
        del new[name]


def net_pins(layout):
    """The pins of each net, read from the connections alone."""
    pins = {}
    for name, (start, text) in layout.entries("NETS").items():
        tokens = text.split()
        found = set()
        try:
            connections(tokens, 2, found)
        except (Bad, IndexError) as error:
            raise Unparsed("%s line %d: unparsed connections of net %s (%s)" % (layout.path, layout.line_of(start), name,
                                                                               error))
        pins[name] = frozenset(found)
    return pins


# REPAIR AFTER THE EDIT
# A change whose routed repair comes after the listed edit names the edit's DEF. The nets whose pins the repair
# changed, made or removed, and the cells it added or removed, fill among them, are then listed with the edit's.
# A net whose pins the repair did not change is judged against the start alone.
def add_repair(listed, edit, after, before):
    edit_pins, after_pins, before_pins = net_pins(edit), net_pins(after), net_pins(before)
    repair = {"changed": set(), "new": set(), "removed": set(), "cells added": set(), "cells removed": set()}
    for name, pins in after_pins.items():
        if name not in edit_pins:
            repair["new"].add(name)
        elif edit_pins[name] != pins:
            repair["changed"].add(name)
    repair["removed"] = set(edit_pins) - set(after_pins)
    edit_cells, after_cells = edit.entries("COMPONENTS"), after.entries("COMPONENTS")
    repair["cells added"] = set(after_cells) - set(edit_cells)
    repair["cells removed"] = set(edit_cells) - set(after_cells)
    # The refill may give a fill cell of the edit's DEF another size under the same name.
    repair["fill replaced"] = set()
    for name in set(edit_cells) & set(after_cells):
        masters = {entry[1].split()[2] for entry in (edit_cells[name], after_cells[name])}
        if len(masters) == 2 and all(master.startswith(FILL_MASTERS) for master in masters):
            repair["fill replaced"].add(name)
    # A name that the edit removed and the repair gave to a net of its own is a changed net of the start.
    reused = {name for name in repair["new"] if name in before_pins}
    listed["changed_nets"] |= {name for name in repair["changed"] | reused if name in before_pins}
    listed["removed_nets"] -= reused
    listed["new_nets"] |= {name for name in repair["new"] | repair["changed"] if name not in before_pins}
    listed["removed_nets"] |= {name for name in repair["removed"] if name in before_pins}
    listed["cells_added"] |= repair["cells added"] | repair["fill replaced"]
    listed["cells_removed"] |= repair["cells removed"] | repair["fill replaced"]
    return repair


def compare(args):
    started = time.time()
    listed = read_changes(args.changes)
    before = Layout(args.before)
    after = Layout(args.after)
    if before.units != after.units:
        raise Unparsed("the DEFs have %d and %d database units per micron" % (before.units, after.units))
    repair = None
    if args.repaired:
        repair = add_repair(listed, Layout(args.repaired), after, before)
    units = float(before.units)
    read_time = time.time() - started
    faults = []

    # COMPONENTS, PINS AND SPECIAL NETS
    for section, parse, describe in (
            ("COMPONENTS", parse_component, lambda old, new: "is %s, was %s" % (placement(new), placement(old))),
            ("PINS", parse_pin, lambda old, new: "differs"),
            ("SPECIALNETS", parse_special, wiring_change)):
        old, new = differing(parse, section, before, after)
        if section == "COMPONENTS":
            unlisted_components(old, new, listed)
        fault = section_differences(section, old, new, describe)
        if fault:
            faults.append(fault)

    # NETS
    old, new = differing(parse_net, "NETS", before, after, Net.same)
    changed = {name: (net, new[name]) for name, net in old.items() if name in new}
    removed = sorted(name for name in old if name not in new)
    added = {name: net for name, net in new.items() if name not in old}
    before_count, after_count = before.bodies["NETS"][2], after.bodies["NETS"][2]

    rerouted = []
    for name in sorted(changed):
        if name not in listed["changed_nets"]:
            was, now = changed[name]
            if was.pins == now.pins:
                rerouted.append(name)
                faults.append("net %s changed and is not listed in changed_nets: routed again with the same pins" % name)
            else:
                faults.append("net %s changed and is not listed in changed_nets" % name)
    for name in sorted(added):
        if name not in listed["new_nets"]:
            faults.append("net %s is new and is not listed in new_nets" % name)
    for name in removed:
        if name not in listed["removed_nets"]:
            faults.append("net %s is removed" % name)
    for name, (was, now) in sorted(changed.items()):
        if (was.clock or now.clock) and name not in listed["clock_nets"]:
            if was.pins == now.pins and name not in rerouted:
                rerouted.append(name)
            faults.append("clock net %s changed" % name)
    for name, net in sorted(added.items()):
        if net.clock and name not in listed["clock_nets"]:
            faults.append("new net %s is a clock net" % name)
    notes = ["%s is listed in changed_nets and did not change" % name
             for name in sorted(listed["changed_nets"] - set(changed))]
    notes += ["%s is listed in new_nets and is not a new net" % name for name in sorted(listed["new_nets"] - set(added))]
    notes += ["%s is listed in removed_nets and is still there" % name
              for name in sorted(listed["removed_nets"] - set(removed))]
    compare_time = time.time() - started - read_time

    # REPORT
    print("check_eco_wiring: %s against %s, changes %s" % (args.after, args.before, args.changes))
    print("%-14s %6d before, %d after" % ("nets compared", before_count, after_count))
    print("%-14s %6d" % ("unchanged", before_count - len(changed) - len(removed)))
    print("%-14s %6d (%d listed)" % ("changed", len(changed), len(set(changed) & listed["changed_nets"])))
    print("%-14s %6d (%d listed)" % ("new", len(added), len(set(added) & listed["new_nets"])))
    if listed["removed_nets"]:
        print("%-14s %6d (%d listed)" % ("removed", len(removed), len(set(removed) & listed["removed_nets"])))
    else:
        print("%-14s %6d" % ("removed", len(removed)))
    if repair is not None:
        print("repair after the edit (%s): %s" % (args.repaired, ", ".join(
            "%d %s" % (len(names), label) for label, names in repair.items())))
    clocks = [name for name in rerouted if changed[name][0].clock or changed[name][1].clock]
    print("%-14s %6d with the same pins, %d of them clock nets" % ("routed again", len(rerouted), len(clocks)))
    if changed or added:
        print()
        print("%-40s %-7s %6s %6s %10s %10s" % ("net", "", "pins", "pins", "wire (um)", "wire (um)"))
        print("%-40s %-7s %6s %6s %10s %10s" % ("", "", "before", "after", "before", "after"))
        for name, (was, now) in sorted(changed.items()):
            print("%-40s %-7s %6d %6d %10.3f %10.3f" % (name, "clock" if was.clock or now.clock else "changed",
                                                       len(was.pins), len(now.pins), was.length / units,
                                                       now.length / units))
        for name, net in sorted(added.items()):
            print("%-40s %-7s %6s %6d %10s %10.3f" % (name, "clock" if net.clock else "new", "-", len(net.pins), "-",
                                                     net.length / units))
    print()
    for note in notes:
        print("NOTE " + note)
    for fault in faults:
        print("FAIL " + fault)
    print("read in %.1f s, compared in %.1f s" % (read_time, compare_time))
    if faults:
        result = "%d faults, %d of them nets routed again with the same pins (%s)" % (
            len(faults), len(rerouted), "%d clock net%s" % (len(clocks), "" if len(clocks) == 1 else "s"))
        print("check_eco_wiring: FAIL " + result)
        if args.pending:
            update_pending(args.pending, args.key, "%s, %s" % (result, args.reason))
        return 1
    print("check_eco_wiring: PASS %d changed and %d new nets, all listed" % (len(changed), len(added)))
    if args.pending:
        update_pending(args.pending, args.key, None)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of a patched DEF with those of the tape-out DEF.")
    parser.add_argument("--before", required=True, help="the tape-out DEF")
    parser.add_argument("--after", required=True, help="the patched DEF")
    parser.add_argument("--changes", required=True, help="the changes file that the ECO writes")
    parser.add_argument("--repaired", help="the edit's DEF, where a routed repair follows the listed edit")
    parser.add_argument("--pending", help="the list of open items, whose row under --key follows the result")
    parser.add_argument("--key", help="the row's key in the list of open items")
    parser.add_argument("--reason", default="the change routed nets that it does not touch",
                        help="the cause that the row gives after the figures")
    args = parser.parse_args()
    if args.pending and not args.key:
        parser.error("--pending needs --key")
    try:
        return compare(args)
    except Unparsed as error:
        return could_not(args, "could not parse: %s" % error)
    except (OSError, ValueError, KeyError) as error:
        return could_not(args, "could not run: %s: %s" % (type(error).__name__, error))


def could_not(args, text):
    print("check_eco_wiring: FAIL " + text)
    if args.pending:
        update_pending(args.pending, args.key, "the check could not run, " + text)
    return 1


if __name__ == "__main__":
    sys.exit(main())
