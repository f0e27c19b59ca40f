# raised where the specification leaves the outcome free, so no case may go there
class Ambiguous(Exception):
    pass
