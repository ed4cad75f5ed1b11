"""Units that a cell feeds through cells that carry no unit in their name."""


def unit_reach(followers, named):
    """Returns reached(name), the set of units that the cell's outputs reach.

    followers(name) lists the loads of a cell. named(name) gives the unit of a named
    cell or None, and named(name, as_load=True) the unit that a load is charged to.
    Results are kept, so loops of unnamed logic are walked once.
    """
    reach = {}

    def reached(start):
        visiting = set()
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            unnamed = [load for load in followers(name) if named(load) is None]
            waiting = [load for load in unnamed if load not in reach and load not in visiting]
            if waiting and name not in visiting:
                visiting.add(name)
                stack.extend(waiting)
                continue
            units = {named(load, as_load=True) for load in followers(name)} - {None}
            for load in unnamed:
                units |= reach.get(load, set())
            reach[name] = units
            stack.pop()
        return reach[start]

    return reached
