class PlanError(Exception):
    """A bad input or a failed step. The command line prints its message and exits 2."""

    def __init__(self, message):
        super().__init__(message)
        self.message = str(message)

    def __str__(self):
        return self.message


class IllegalPlan(PlanError):
    """A finished plan that fails the hard legality check."""
