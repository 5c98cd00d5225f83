"""Simple tables in reStructuredText, under a table directive that carries the title."""


def table(title, header, rows):
    """Lines of one table. Every cell is text, and the first column must not be empty."""
    cells = [list(header)] + [list(row) for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(cells[0]), rule, *[line(row) for row in cells[1:]], rule, ""]


def literal(text):
    return f"``{text}``"
