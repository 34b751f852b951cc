/^    - PLACEMENT RECT /d
