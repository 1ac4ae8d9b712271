import argparse

from mutate_group import replace_once

MATCH_TERM = "hit_match[slot]    = match_strobe & closed[slot] & "


# A slot's stamp takes part in the match whether or not the slot is closed.
def open_match(text):
    return replace_once(text, MATCH_TERM, MATCH_TERM.replace("closed[slot] & ", ""))


MUTATIONS = {
    "open-match": open_match,
}


def main():
    parser = argparse.ArgumentParser(description="Copy dcol_cell under its own name with one mutation.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    text = MUTATIONS[args.mutation](text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
