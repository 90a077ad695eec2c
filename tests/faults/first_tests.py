import os


def pytest_collection_modifyitems(config, items):
    first = set(os.environ.get("FIRST_TESTS", "").split())
    items.sort(key=lambda item: item.path.name not in first)
