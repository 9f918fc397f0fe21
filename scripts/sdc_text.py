"""Commands of an SDC file split as Tcl reads them."""
import re

WORD = re.compile(r"-?[A-Za-z_][\w.*/\[\]$]*")


class Command:
    def __init__(self, first, last, text):
        self.first = first
        self.last = last
        self.text = text.replace("\\\n", " ")
        self.name = self.text.split(None, 1)[0]

    def words(self):
        return set(WORD.findall(self.text))


def commands(text):
    """Each command with its first and last line (from 0); comments and blank lines are left out."""
    found = []
    braces = brackets = 0
    quoted = False
    start = None
    first = line = 0
    i = 0
    while i < len(text):
        char = text[i]
        if start is None:
            if char == "#":
                while i < len(text) and text[i] != "\n":
                    i += 1
                continue
            if char == "\n":
                line += 1
            elif not char.isspace() and char != ";":
                start = i
                first = line
                continue
            i += 1
            continue
        if char == "\\":
            if text[i + 1:i + 2] == "\n":
                line += 1
            i += 2
            continue
        if quoted:
            quoted = char != '"'
        elif char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces == 0 and char == '"':
            quoted = True
        elif braces == 0 and char == "[":
            brackets += 1
        elif braces == 0 and char == "]":
            brackets -= 1
        elif braces == 0 and brackets == 0 and char in "\n;":
            found.append(Command(first, line, text[start:i]))
            start = None
            continue
        if char == "\n":
            line += 1
        i += 1
    if start is not None:
        found.append(Command(first, line, text[start:]))
    return found


def substitutions(text):
    """The nested commands and the variables that Tcl would substitute in a command."""
    nested = []
    variables = []
    braces = 0
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            i += 2
            continue
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces == 0 and char == "[":
            match = re.match(r"\s*([^\s\[\]]+)", text[i + 1:])
            if match:
                nested.append(match.group(1))
        elif braces == 0 and char == "$":
            match = re.match(r"\{[^}]*\}|[\w:]+", text[i + 1:])
            variables.append("$" + (match.group(0) if match else ""))
        i += 1
    return nested, variables
