"""STATUS[4] (SLOPE) as the host sees it, one count snapshot at a time."""


class SlopeStatus:
    """The core's slope flag, the bit that each snapshot carries to the fabric, and STATUS[4].

    The received bit and its fabric copy have no reset, so a fabric reset
    leaves them as they are and clears only STATUS[4] and primed. STATUS[4]
    is set on a rise of the received bit in a primed snapshot, never on its
    level, so a host clear holds while the flag stays 1.
    """

    def __init__(self):
        self.flag = 0
        self.received = None
        self.status = 0
        self.primed = False

    # core side

    def saturate(self):
        self.flag = 1

    def first_data_symbol(self):
        self.flag = 0

    def core_reset(self):
        self.flag = 0

    # fabric side

    def snapshot(self, clear=False):
        """One snapshot, with a host write of 1 to STATUS[4] in the same cycle if clear is set."""
        previous = self.received
        self.received = self.flag
        if clear:
            self.status = 0
        if self.primed and self.received == 1 and previous == 0:
            self.status = 1
        self.primed = True

    def write(self, value):
        if (value >> 4) & 1:
            self.status = 0

    def fabric_reset(self):
        self.status = 0
        self.primed = False

    def read(self):
        return self.status
