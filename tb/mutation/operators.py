import re

RELATIONAL = [("==", "!="), ("!=", "=="), ("<=", ">"), (">=", "<"), (" < ", " >= "), (" > ", " <= ")]


def _comment_free(line):
    return line.split("//", 1)[0]


def _swap_first(line, pairs):
    code = _comment_free(line)
    best = None
    for old, new in pairs:
        index = code.find(old)
        if index >= 0 and (best is None or index < best[0]):
            best = (index, old, new)
    if best is None:
        return None
    index, old, new = best
    return line[:index] + new + line[index + len(old):]


def relational_flip(line):
    code = _comment_free(line)
    if "<=" in code and re.search(r"[\w\]]\s*<=\s*[^=]", code) and not re.search(r"\(.*<=.*\)", code):
        # a nonblocking assignment is not a comparison
        return None
    return _swap_first(line, RELATIONAL)


def arith_swap(line):
    code = _comment_free(line)
    match = re.search(r"(?<=[\w\)\]])\s\+\s(?=[\w\(\{])|(?<=[\w\)\]])\s-\s(?=[\w\(\{])", code)
    if not match:
        return None
    old = match.group(0)
    new = old.replace("+", "-") if "+" in old else old.replace("-", "+")
    return line[:match.start()] + new + line[match.end():]


def logic_swap(line):
    return _swap_first(line, [("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")])


def constant_increment(line):
    code = _comment_free(line)
    match = re.search(r"(\d+)'([sS]?[dD])(\d+)\b", code)
    if match:
        value = int(match.group(3)) + 1
        new = f"{match.group(1)}'{match.group(2)}{value}"
        return line[:match.start()] + new + line[match.end():]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match or "[" in code[:match.start()] and "]" in code[match.end():]:
        return None
    value = int(match.group(1)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def invert_assignment(line):
    code = _comment_free(line)
    match = re.match(r"(\s*(?:assign\s+)?[\w\.\[\]:]+\s*(?:<=|=)\s*)([^;]+);", code)
    if not match or "(" in match.group(1):
        return None
    return match.group(1) + "~(" + match.group(2).strip() + ");" + line[match.end():]


def lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", line, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def lpf_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    new = "LVCMOS33" if match.group(1) != "LVCMOS33" else "LVCMOS18"
    return line[:match.start(1)] + new + line[match.end(1):]


def lpf_site(line):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", line)
    if not match:
        return None
    new = f"{match.group(2)}{int(match.group(3)) + 1}"
    return line[:match.start(2)] + new + line[match.end(3):]


RTL_OPERATORS = {
    "relational_flip": relational_flip,
    "arith_swap": arith_swap,
    "logic_swap": logic_swap,
    "constant_increment": constant_increment,
    "invert_assignment": invert_assignment,
}

CONSTRAINT_OPERATORS = {
    "lpf_frequency": lpf_frequency,
    "lpf_io_type": lpf_io_type,
    "lpf_site": lpf_site,
}

OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}
