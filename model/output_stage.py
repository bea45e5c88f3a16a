"""Cycle model of the stream output stage with a registered m_axis_tready."""


class OutputStage:
    """Next and shown entries, and the sampled ready, as the interface note gives them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.next_valid = False
        self.next_data = 0
        self.shown_valid = False
        self.shown_data = 0
        self.ready_seen = False

    def show_next(self):
        return self.ready_seen or not self.shown_valid

    def port(self):
        """(m_axis_tvalid, m_axis_tdata) in the current cycle."""
        if self.show_next():
            return self.next_valid, self.next_data
        return True, self.shown_data

    def queue_ready(self):
        return not self.next_valid or self.show_next()

    def counters(self):
        """(word sent, stall) events, one cycle after the port events."""
        return self.shown_valid and self.ready_seen, self.shown_valid and not self.ready_seen

    def clock(self, in_valid, in_data, tready):
        """One rising edge: returns the word taken at this edge, or None."""
        valid, data = self.port()
        taken = data if valid and tready else None
        load = self.queue_ready()
        self.shown_valid, self.shown_data = valid, data
        self.ready_seen = bool(tready)
        if load:
            self.next_valid = bool(in_valid)
            if in_valid:
                self.next_data = in_data
        return taken


class PlainRegister:
    """The stage of release 1.0: one output register loaded with the port's ready in the same cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = False
        self.data = 0

    def port(self):
        return self.valid, self.data

    def queue_ready(self, tready):
        return not self.valid or bool(tready)

    def clock(self, in_valid, in_data, tready):
        taken = self.data if self.valid and tready else None
        if self.queue_ready(tready):
            self.valid = bool(in_valid)
            if in_valid:
                self.data = in_data
        return taken
