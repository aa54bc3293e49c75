# -----------------------------------------------------------------------------
# model/ddm_model/signal.py: one-bit levels known within time windows
# -----------------------------------------------------------------------------

from .timing import AmbiguousTiming


class Signal:
    """Transitions (lo, hi, value): the level becomes `value` at some cycle in [lo, hi].

    A value of None means that the specification leaves the level open from then on,
    until a later transition sets it again.
    """

    def __init__(self, name, initial=0, causal=True):
        """causal: transitions whose windows overlap happen in the order of their
        windows' starts (a pending flag). A sticky STATUS bit is not causal: a clear
        written inside an event's window may come before or after the event."""
        self.name = name
        self.initial = initial
        self.causal = causal
        self.transitions = []

    def change(self, lo, hi, value, order=None):
        """`order`: index of the APB step that makes the change, if it is one; a later
        APB step of the bench always sees it, whatever the windows."""
        if hi < lo:
            raise ValueError("window with hi < lo")
        self.transitions.append((lo, hi, value, order))

    def value(self, lo, hi, order=None):
        """The level throughout [lo, hi] if it is certain, else None.

        Transitions are taken in the order of their windows' starts, which is their
        causal order (a pending flag's rise comes before its fall even where the two
        windows overlap). `order`: index of the APB step that reads.
        """
        def done(t):
            return t[1] < lo or (order is not None and t[3] is not None and t[3] < order)

        # A change made by a later APB step has not happened for this one.
        ordered = sorted([t for t in self.transitions
                          if order is None or t[3] is None or t[3] <= order], key=lambda t: t[0])
        level = self.initial
        last = None
        for t in ordered:
            if done(t):
                level = t[2]
                last = t
        if level is None:
            return None
        if not self.causal and last is not None:
            for t in ordered:
                if t is not last and done(t) and t[2] != level and t[1] >= last[0] and not (
                        order is not None and t[3] is not None and last[3] is not None and t[3] < last[3]):
                    return None
        for t in ordered:
            if not done(t) and t[1] >= lo and t[0] <= hi and t[2] != level:
                return None
        return level

    def require(self, lo, hi, what, order=None):
        v = self.value(lo, hi, order)
        if v is None:
            raise AmbiguousTiming("%s: %s is not certain in cycles %d..%d" % (what, self.name, lo, hi))
        return v
