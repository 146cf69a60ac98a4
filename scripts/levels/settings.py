# ----------------------------------------------------------------------------
# settings.py  Variables of a make settings file
# ----------------------------------------------------------------------------

import os
import re


def read_settings(path, settings=None):
    """Plain assignments of a settings file, with continued lines joined and
    references left as written. Conditionals and functions are not run."""
    settings = {} if settings is None else settings
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"include\s+(\S+)$", line)
        if match and os.path.isfile(match.group(1)):
            read_settings(match.group(1), settings)
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*([?:]?)=\s*(.*)$", line)
        if match:
            name, kind, value = match.groups()
            if kind == "?" and name in settings:
                continue
            settings[name] = " ".join(value.split()).replace("$$", "$")
    return settings
