# Open items of the project's own checks

import os
import re


class Checks:
    """Results of one check script, held against its rows of the pending list."""

    def __init__(self, name, prefix):
        self.name = name
        self.prefix = prefix
        self.failures = []
        self.listed = set()
        self.checked = set()
        self.opened = set()

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def read_pending(self, path):
        """Take this check's open items, the rows 'PREFIX_KEY reason' of the pending list."""
        if os.path.exists(path):
            for line in open(path):
                match = re.match(rf"^{self.prefix}_(\w+)\s+\S", line)
                if match:
                    self.listed.add(match.group(1))

    def fail(self, message):
        self.say(f"MISS  {message}")
        self.failures.append(message)

    def expect(self, condition, message, key=None):
        if key:
            self.checked.add(key)
        if condition:
            self.say(f"ok    {message}")
        elif key in self.listed:
            self.say(f"OPEN  {message} ({self.prefix}_{key} in signoff/pending)")
            self.opened.add(key)
        else:
            self.fail(message)

    def finish(self):
        """Fail on a listed item that passes or that was not checked, and give the exit status."""
        for key in sorted((self.listed & self.checked) - self.opened):
            self.fail(f"{self.prefix}_{key} is listed in signoff/pending but passes")
        for key in sorted(self.listed - self.checked):
            self.fail(f"{self.prefix}_{key} is listed in signoff/pending but not checked")
        if self.failures:
            self.say(f"FAIL, {len(self.failures)} misses")
            return 1
        self.say("PASS")
        return 0
