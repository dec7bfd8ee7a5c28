"""Nets and wires of a DEF file."""

import re

TOKEN = re.compile(r"\S+")
SECTION_END = {"NETS": "END NETS", "SPECIALNETS": "END SPECIALNETS"}
ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


class Section:
    """One NETS or SPECIALNETS section, its entries kept as text."""

    def __init__(self, kind, start, end, head, entries):
        self.kind = kind
        self.start = start
        self.end = end
        self.head = head
        self.entries = entries


def read_section(text, kind):
    head = re.search(rf"^{kind} (\d+) ;[^\n]*\n", text, re.MULTILINE)
    if head is None:
        raise DefError(f"no {kind} section")
    end = text.find("\n" + SECTION_END[kind], head.end() - 1)
    if end < 0:
        raise DefError(f"{kind} section has no end")
    body = text[head.end():end + 1]
    entries = {}
    entry_start = None
    name = None
    for token in TOKEN.finditer(body):
        word = token.group()
        if entry_start is None:
            if word != "-":
                raise DefError(f"{kind}: entry starts with {word!r}")
            entry_start = token.start()
            name = None
        elif name is None:
            name = word
        elif word == ";":
            line_end = body.find("\n", token.end())
            entry_end = len(body) if line_end < 0 else line_end + 1
            line_start = body.rfind("\n", 0, entry_start) + 1
            if name in entries:
                raise DefError(f"{kind}: net {name} appears twice")
            entries[name] = body[line_start:entry_end]
            entry_start = None
    if entry_start is not None:
        raise DefError(f"{kind}: last entry has no end")
    if len(entries) != int(head.group(1)):
        raise DefError(f"{kind}: header counts {head.group(1)} nets, section holds {len(entries)}")
    return Section(kind, head.start(), end + 1, head.group(0), entries)


def split_entry(entry):
    """Connections, options and wiring tokens of one net entry."""
    tokens = TOKEN.findall(entry)
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"bad entry {entry[:60]!r}")
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) - 1 and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    options = []
    wiring = []
    current = None
    for word in tokens[index:-1]:
        if current is not None and current[0] in ROUTING_STATUS and word != "+":
            current.append(word)
            continue
        if word == "+":
            current = None
            continue
        if current is None:
            current = [word]
            (wiring if word in ROUTING_STATUS else options).append(current)
        else:
            current.append(word)
    return name, connections, options, wiring


def wire_elements(wiring):
    """Shapes of regular wiring, each as a tuple, whatever their order in the file."""
    elements = []
    for status, *words in wiring:
        if status == "NOSHIELD":
            continue
        paths = [[]]
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                paths[-1].append(word)
        for path in paths:
            elements.extend(path_elements(status, path))
    elements.sort()
    return elements


def path_elements(status, words):
    if not words:
        return []
    layer = words[0]
    index = 1
    rule = ""
    if index < len(words) and words[index] in ("TAPER", "TAPERRULE"):
        if words[index] == "TAPER":
            rule = "TAPER"
            index += 1
        else:
            rule = words[index + 1]
            index += 2
    if index < len(words) and words[index] == "STYLE":
        rule += f" STYLE {words[index + 1]}"
        index += 2
    elements = []
    point = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            new_point = (x, y, extension)
            if point is not None:
                ends = sorted([point, new_point])
                elements.append(("wire", status, layer, rule, mask, *ends[0], *ends[1]))
            point = new_point
            mask = ""
            index = close + 1
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            elements.append(("rect", status, layer, mask, point[0] + dx1, point[1] + dy1,
                             point[0] + dx2, point[1] + dy2))
            mask = ""
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            elements.append(("virtual", status, layer, point[0], point[1], x, y))
            point = (x, y, "")
            index = close + 1
        else:
            if point is None:
                raise DefError(f"via {word} before any point")
            elements.append(("via", status, word, mask, point[0], point[1]))
            mask = ""
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                elements[-1] = elements[-1] + (words[index],)
                index += 1
            layer = f"past {word}"
    if point is not None and not elements:
        elements.append(("point", status, layer, point[0], point[1]))
    return elements


def read_list(path):
    """Net names of a list file, one a line, with # comments."""
    names = []
    for line in open(path).read().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line.split()[0])
    return names


def read_nets(path):
    """The file's text with its NETS and SPECIALNETS sections."""
    text = open(path).read()
    return text, read_section(text, "NETS"), read_section(text, "SPECIALNETS")
